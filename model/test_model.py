# Minette-DUP reference model self-test

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from minette_model import (Model, Record, record_word, config_word, status_word, end_word,
                           name_hash, ADDR_WINDOW, ADDR_MAX_INSERT, ADDR_CONTROL)

(UNSORTED, WINDOW, INSERT, COLLISION, STALE, SWEEP, DRAIN, INDEX, REFUSED, SIGNATURE,
 UNPAIRED) = range(1, 12)
PAIRED = 3
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def beat(*words, idle=0):
    return (idle, (1 << len(words)) - 1, list(words) + [0] * (4 - len(words)))


def run(*beats):
    return Model().run(beats)


def record(position, sort_position, **fields):
    return record_word(position, sort_position - position, **fields)


def fragment(position, sort_position, index, quality=0, strand=0, library=0):
    return record(position, sort_position, paired=0, mate_mapped=0, index=index,
                  quality=quality, strand=strand, library=library)


def mate(position, strand, sort_position, mate_position, mate_strand, index, hash_, quality=0,
         library=0):
    return record(position, sort_position, strand=strand, mate_position=mate_position,
                  mate_strand=mate_strand, index=index, name_hash=hash_, quality=quality,
                  library=library)


# Expected spill words, assembled from the bit positions of the spill format
def spill_record(reason, flags, position, mate_position, index, quality=0, hash_=0, library=0,
                 strand=0, mate_strand=0):
    return (1 | reason << 4 | flags << 8 | library << 14 | strand << 22 | mate_strand << 23
            | position << 24 | mate_position << 56 | quality << 88 | index << 104
            | hash_ << 136)


def spill_parked(reason, bank, row, tag, index, mate_position, quality=0, strand=0,
                 mate_strand=0, library=0):
    return (2 | reason << 4 | bank << 8 | row << 12 | tag << 20 | index << 56 | quality << 88
            | mate_position << 104 | strand << 136 | mate_strand << 137 | library << 138)


def spill_pair(reason, position, strand, other_position, other_strand, score, index_low,
               index_high, library=0):
    return (3 | reason << 4 | library << 8 | position << 16 | strand << 48
            | other_position << 49 | other_strand << 81 | score << 82 | index_low << 99
            | index_high << 131)


def spill_fragment(position, strand, quality, index, library=0):
    return 4 | REFUSED << 4 | library << 8 | position << 16 | strand << 48 | quality << 49 \
        | index << 65


def spill_notice(position, strand, index, library=0):
    return 5 | REFUSED << 4 | library << 8 | position << 16 | strand << 48 | index << 49


def answer(*counts):
    return [1 << 32 | count for count in counts]


def expect(model, marks=(), spills=(), status=None, requests=None):
    want_marks = sorted(duplicate << 32 | index for index, duplicate in marks)
    if sorted(model.marks) != want_marks:
        got = sorted((word & 0xFFFFFFFF, word >> 32) for word in model.marks)
        raise AssertionError(f"marks {got}, expected {sorted(marks)}")
    if sorted(model.spills) != sorted(spills):
        missing = [f"{word:048x}" for word in spills if word not in model.spills]
        extra = [f"{word:048x}" for word in model.spills if word not in spills]
        raise AssertionError(f"spills missing {missing}, unexpected {extra}")
    if status is not None and model.status != status:
        got = [word & 0xFFFFFFFF for word in model.status]
        raise AssertionError(f"status {got}")
    if requests is not None and model.requests != requests:
        raise AssertionError(f"status requests {model.requests}, expected {requests}")


@test
def descriptor_layout():
    word = (0 | 0b101101 << 2 | 0x5A << 8 | 1 << 16 | 0 << 17 | 123456 << 18 | 654321 << 50
            | 0xBEEF << 82 | 0xCAFEF00D << 98 | 0x123456789ABC << 130 | (0x3FFF - 6) << 178)
    fields = Record(word)
    assert (fields.paired, fields.mate_mapped, fields.first, fields.secondary, fields.unmapped,
            fields.qc_fail) == (1, 0, 1, 1, 0, 1)
    assert (fields.library, fields.strand, fields.mate_strand) == (0x5A, 1, 0)
    assert (fields.position, fields.mate_position, fields.quality) == (123456, 654321, 0xBEEF)
    assert (fields.index, fields.name_hash) == (0xCAFEF00D, 0x123456789ABC)
    assert fields.sort_offset == -7 and fields.sort_position == 123449
    assert record_word(123456, -7, paired=1, mate_mapped=0, first=1, secondary=1, unmapped=0,
                       qc_fail=1, library=0x5A, strand=1, mate_position=654321, quality=0xBEEF,
                       index=0xCAFEF00D, name_hash=0x123456789ABC) == word


@test
def immediate_marks():
    model = run(beat(record(5000, 5000, unmapped=1, index=1),
                     record(9000, 9000, secondary=1, index=2),
                     record(7000, 7000, qc_fail=1, index=3),
                     fragment(2000, 2000, 4)),
                beat(end_word()))
    # The unmapped and secondary records leave the stream position at 0, so 2000 is in order
    expect(model, marks=[(1, 0), (2, 0), (3, 0), (4, 0)], status=answer(4, 4, 0, 0, 0, 0, 0, 0))


@test
def control_disables_marking_from_next_beat():
    hash_ = name_hash(2, 17, 0x55)
    model = run(beat(config_word(ADDR_CONTROL, 0),
                     mate(2000, 0, 2000, 2300, 1, 20, hash_, quality=100)),
                beat(mate(2300, 1, 2151, 2000, 0, 21, hash_)),
                beat(end_word()))
    # The first mate still parks. Its mate is marked at once and never hits, and the stream
    # position stays at 2000, so the parked mate is live at drain.
    expect(model, marks=[(21, 0)],
           spills=[spill_parked(DRAIN, 2, 17, 0x55, 20, 2300, quality=100, mate_strand=1)],
           status=answer(2, 1, 0, 1, 0, 1, 0, 0))


@test
def unsorted_record_spills():
    model = run(beat(fragment(3000, 3000, 30, quality=50),
                     fragment(3100, 2999, 31, quality=7, strand=1),
                     fragment(3000, 3000, 32, quality=60)),
                beat(end_word()))
    expect(model, marks=[(30, 1), (32, 0)],
           spills=[spill_record(UNSORTED, 0, 3100, 0, 31, quality=7, strand=1)],
           status=answer(3, 2, 1, 1, 1, 0, 0, 0))


@test
def window_limit_and_no_registration():
    hash_ = name_hash(1, 1, 9)
    model = run(beat(fragment(5000, 5384, 40),
                     mate(5000, 0, 5385, 5300, 1, 41, hash_),
                     fragment(5769, 5385, 42, strand=1),
                     fragment(5770, 5385, 43, strand=1)),
                beat(end_word()))
    expect(model, marks=[(40, 0), (42, 0)],
           spills=[spill_record(WINDOW, PAIRED, 5000, 5300, 41, hash_=hash_, mate_strand=1),
                   spill_record(WINDOW, 0, 5770, 0, 43, strand=1)])


@test
def insert_limit_registers_end():
    model = run(beat(mate(6000, 0, 6000, 7000, 1, 50, name_hash(0, 3, 1)),
                     mate(6010, 0, 6010, 7011, 1, 51, name_hash(0, 4, 1)),
                     fragment(6010, 6010, 52)),
                beat(end_word()))
    expect(model, marks=[(52, 1)],
           spills=[spill_record(INSERT, PAIRED, 6010, 7011, 51, hash_=name_hash(0, 4, 1),
                                mate_strand=1),
                   spill_parked(DRAIN, 0, 3, 1, 50, 7000, mate_strand=1)],
           status=answer(3, 1, 1, 2, 1, 1, 0, 0))


@test
def pair_forms_and_closes():
    first = name_hash(9, 200, 0xABC)
    second = name_hash(9, 201, 0xABD)
    lone = name_hash(9, 202, 0xABE)
    model = run(beat(mate(8000, 0, 8000, 8300, 1, 100, first, quality=1000),
                     mate(8300, 1, 8151, 8000, 0, 101, first, quality=2000),
                     mate(8300, 1, 8160, 8010, 0, 106, lone),
                     mate(8700, 1, 8551, 8600, 0, 102, second)),
                beat(mate(8600, 0, 8600, 8700, 1, 103, second),
                     fragment(8600, 8600, 104),
                     fragment(8700, 8600, 105, strand=1)),
                beat(end_word()))
    # Index 106 registers at the open pair, at its own canonical end, and is never completed,
    # so the pair's winner leaves as a spill word at the close. Index 103 is the lower end of
    # its pair, so it registers 8600 before the pair opens 8700.
    expect(model, marks=[(102, 0), (103, 0), (104, 1), (105, 1)],
           spills=[spill_parked(SWEEP, 9, 202, 0xABE, 106, 8010, strand=1),
                   spill_pair(UNPAIRED, 8300, 1, 8000, 0, 3000, 100, 101)],
           status=answer(7, 4, 2, 2, 0, 1, 1, 0))


@test
def pending_collision():
    model = run(beat(mate(10000, 0, 10000, 10300, 1, 200, name_hash(3, 7, 0x111)),
                     mate(10050, 0, 10050, 10400, 1, 201, name_hash(3, 7, 0x222), quality=9),
                     fragment(10050, 10050, 202),
                     mate(10300, 1, 10151, 10000, 0, 203, name_hash(3, 7, 0x111))),
                beat(end_word()))
    expect(model, marks=[(200, 0), (203, 0), (202, 1)],
           spills=[spill_record(COLLISION, PAIRED, 10050, 10400, 201, quality=9,
                                hash_=name_hash(3, 7, 0x222), mate_strand=1)],
           status=answer(4, 3, 1, 1, 1, 0, 0, 1))


@test
def stale_eviction_and_boundary():
    model = run(beat(mate(12000, 0, 12000, 12300, 1, 300, name_hash(4, 9, 1), quality=10),
                     mate(12100, 0, 12100, 12200, 1, 301, name_hash(4, 10, 1)),
                     mate(12584, 0, 12584, 12700, 1, 302, name_hash(4, 10, 2)),
                     mate(12700, 0, 12700, 12900, 1, 303, name_hash(4, 9, 2))),
                beat(mate(12900, 1, 12751, 12700, 0, 304, name_hash(4, 9, 2))),
                beat(end_word()))
    # 12200 + 384 equals 12584, so the occupant of set 10 is still live for index 302
    expect(model, marks=[(303, 0), (304, 0)],
           spills=[spill_parked(STALE, 4, 9, 1, 300, 12300, quality=10, mate_strand=1),
                   spill_record(COLLISION, PAIRED, 12584, 12700, 302,
                                hash_=name_hash(4, 10, 2), mate_strand=1),
                   spill_parked(SWEEP, 4, 10, 1, 301, 12200, mate_strand=1)],
           status=answer(5, 2, 0, 3, 1, 2, 0, 1))


@test
def drain_reasons():
    model = run(beat(mate(14000, 0, 14000, 14100, 1, 400, name_hash(5, 1, 5)),
                     mate(14300, 0, 14300, 14216, 1, 401, name_hash(5, 3, 7)),
                     mate(14600, 0, 14600, 14700, 1, 402, name_hash(5, 2, 6))),
                beat(end_word()))
    # At stream position 14600, 14100 + 384 is behind and 14216 + 384 is not
    expect(model, spills=[spill_parked(SWEEP, 5, 1, 5, 400, 14100, mate_strand=1),
                          spill_parked(DRAIN, 5, 3, 7, 401, 14216, mate_strand=1),
                          spill_parked(DRAIN, 5, 2, 6, 402, 14700, mate_strand=1)])


@test
def index_offset_limit():
    far = name_hash(6, 1, 1)
    near = name_hash(6, 2, 1)
    model = run(beat(mate(16000, 0, 16000, 16300, 1, 1000, far, quality=5),
                     mate(16300, 1, 16151, 16000, 0, 66536, far, quality=6),
                     fragment(16300, 16151, 66537, strand=1),
                     fragment(16000, 16200, 66538)),
                beat(mate(16500, 0, 16500, 16800, 1, 70000, near),
                     mate(16800, 1, 16651, 16500, 0, 135535, near)),
                beat(end_word()))
    expect(model, marks=[(66537, 1), (66538, 1), (70000, 0), (135535, 0)],
           spills=[spill_pair(INDEX, 16300, 1, 16000, 0, 11, 1000, 66536)],
           status=answer(6, 4, 2, 1, 1, 0, 0, 0))


@test
def fragment_rules():
    hash_ = name_hash(7, 1, 1)
    model = run(beat(fragment(17000, 17000, 2000, quality=500),
                     fragment(17000, 17000, 2001, quality=600),
                     fragment(17000, 17000, 1999, quality=600),
                     fragment(17000, 17000, 2003, quality=600)),
                beat(fragment(17000, 17000, 1000, quality=599),
                     fragment(17100, 17100, 2004, quality=50),
                     mate(17100, 0, 17100, 17300, 1, 2005, hash_),
                     fragment(17100, 17101, 2007, quality=9999)),
                beat(mate(17300, 1, 17151, 17100, 0, 2006, hash_)),
                beat(end_word()))
    # Index 1999 wins the tie at 17000, and the registration at 17100 demotes index 2004
    expect(model, marks=[(2000, 1), (2001, 1), (2003, 1), (1000, 1), (1999, 0), (2004, 1),
                         (2007, 1), (2005, 0), (2006, 0)])


@test
def pair_rules():
    def template(number, index_low, index_high, quality_low, quality_high, low=(18000, 0)):
        hash_ = name_hash(10, number, 0x40 + number)
        position, strand = low
        sort_position = 18000 if strand == 0 else 17851
        return (mate(position, strand, sort_position, 18300, 1, index_low, hash_, quality_low),
                mate(18300, 1, 18151, position, strand, index_high, hash_, quality_high))

    first1, second1 = template(1, 3000, 3001, 100, 100)
    first2, second2 = template(2, 3002, 3003, 150, 60)
    first3, second3 = template(3, 2990, 3005, 105, 105)
    first4, second4 = template(4, 3006, 3007, 105, 105)
    first5, second5 = template(5, 3008, 3009, 1, 2, low=(17990, 0))
    first6, second6 = template(6, 3010, 3011, 3, 4, low=(18000, 1))
    model = run(beat(first6, first1, first2, first3),
                beat(first4, first5, fragment(18300, 18151, 3012, quality=9999, strand=1),
                     second1),
                beat(second2, second3, second4, second5),
                beat(second6, end_word()))
    # The fragment falls to the first pair. Other end 17990 and other strand 1 are new
    # signatures at 18300.
    expect(model, marks=[(3012, 1), (3000, 1), (3001, 1), (3002, 1), (3003, 1), (3006, 1),
                         (3007, 1), (2990, 0), (3005, 0)],
           spills=[spill_pair(SIGNATURE, 18300, 1, 17990, 0, 3, 3008, 3009),
                   spill_pair(SIGNATURE, 18300, 1, 18000, 1, 7, 3010, 3011)],
           status=answer(13, 9, 7, 2, 0, 0, 2, 0))


@test
def score_overflow():
    low = name_hash(11, 1, 1)
    high = name_hash(11, 2, 1)
    other = name_hash(11, 3, 1)
    model = run(beat(mate(28000, 0, 28000, 28300, 1, 10, low, quality=65535),
                     mate(28000, 0, 28000, 28300, 1, 11, high, quality=65535),
                     mate(28010, 0, 28010, 28300, 1, 12, other, quality=65535),
                     mate(28300, 1, 28151, 28000, 0, 13, low, quality=0)),
                beat(mate(28300, 1, 28151, 28000, 0, 14, high, quality=65535),
                     mate(28300, 1, 28151, 28010, 0, 15, other, quality=65535),
                     fragment(29000, 29000, 16, quality=65534),
                     fragment(29000, 29000, 17, quality=65535)),
                beat(end_word()))
    # 131070 must beat 65535, which a 16-bit sum (65534) would not
    expect(model, marks=[(10, 1), (13, 1), (11, 0), (14, 0), (16, 1), (17, 0)],
           spills=[spill_pair(SIGNATURE, 28300, 1, 28010, 0, 131070, 12, 15)])


@test
def other_library_is_refused():
    hash_ = name_hash(8, 1, 1)
    model = run(beat(fragment(20000, 20000, 4000, library=1),
                     fragment(20000, 20000, 4001, quality=33, library=2),
                     mate(20000, 0, 20000, 20250, 1, 4002, hash_, quality=1, library=2),
                     fragment(20250, 20101, 4004, strand=1, library=1)),
                beat(mate(20250, 1, 20101, 20000, 0, 4003, hash_, quality=2, library=2)),
                beat(end_word()))
    expect(model, marks=[(4000, 0), (4004, 0)],
           spills=[spill_fragment(20000, 0, 33, 4001, library=2),
                   spill_notice(20000, 0, 4002, library=2),
                   spill_pair(REFUSED, 20250, 1, 20000, 0, 3, 4002, 4003, library=2)],
           status=answer(5, 2, 0, 3, 0, 0, 3, 3))


@test
def stale_group_closed_on_the_spot():
    model = run(beat(fragment(22000, 22000, 5000, quality=5),
                     fragment(23024, 23024, 5001, quality=5),
                     fragment(23024, 23024, 5002, quality=4),
                     fragment(24048, 24048, 5003, library=3)),
                beat(end_word()))
    expect(model, marks=[(5000, 0), (5001, 0), (5002, 1), (5003, 0)])


@test
def registration_goes_ahead_of_pair():
    # Inconsistent mate data puts the own end and the canonical end in one group set. The
    # registration takes the set first, so the pair is refused.
    hash_ = name_hash(12, 1, 1)
    model = run(beat(config_word(ADDR_MAX_INSERT, 2000)),
                beat(mate(60100, 0, 60000, 60000, 0, 1, hash_, quality=1),
                     mate(60000, 0, 60000, 61024, 0, 2, hash_, quality=2)),
                beat(end_word()))
    expect(model, spills=[spill_pair(REFUSED, 61024, 0, 60000, 0, 3, 1, 2)])


@test
def window_write_saturates_and_applies_next_beat():
    model = run(beat(config_word(ADDR_WINDOW, 100), fragment(49000, 49200, 1)),
                beat(fragment(49300, 49500, 2)),
                beat(config_word(ADDR_WINDOW, 1124), config_word(ADDR_MAX_INSERT, 500)),
                beat(fragment(50000, 50200, 3),
                     mate(50300, 0, 50300, 50801, 1, 4, name_hash(13, 1, 1))),
                beat(end_word()))
    expect(model, marks=[(1, 0), (3, 0)],
           spills=[spill_record(WINDOW, 0, 49300, 0, 2),
                   spill_record(INSERT, PAIRED, 50300, 50801, 4, hash_=name_hash(13, 1, 1),
                                mate_strand=1)])


@test
def status_request_and_second_shard():
    model = run(beat(fragment(40000, 40000, 1)),
                beat(end_word()),
                beat(fragment(100, 100, 2), status_word()),
                beat(record(90, 90, unmapped=1, index=3)),
                beat(end_word()))
    # Counters run on across shards
    expect(model, marks=[(1, 0), (2, 0), (3, 0)],
           status=answer(1, 1, 0, 0, 0, 0, 0, 0) + answer(3, 3, 0, 0, 0, 0, 0, 0),
           requests=[(2, 2)])


@test
def spilled_pair_beside_an_on_chip_pair():
    on_chip = name_hash(5, 30, 0x501)
    spilled = name_hash(5, 31, 0x502)
    other = name_hash(5, 31, 0x503)
    model = run(beat(mate(20000, 0, 20000, 20300, 1, 400, on_chip, quality=3000),
                     mate(20000, 0, 20000, 20400, 1, 401, other),
                     mate(20000, 0, 20000, 20300, 1, 402, spilled, quality=5000)),
                beat(mate(20300, 1, 20151, 20000, 0, 403, on_chip, quality=3000),
                     mate(20300, 1, 20152, 20000, 0, 404, spilled, quality=5000)),
                beat(end_word()))
    # 402 and 404 collide with 401 and leave as records. 404 holds the canonical end
    # (20300, 1), so its registration counts an unpaired mate there, and the on-chip pair
    # 400 and 403, which has the same signature, leaves as a spill word for the host.
    expect(model,
           spills=[spill_record(COLLISION, PAIRED, 20000, 20300, 402, quality=5000,
                                hash_=spilled, mate_strand=1),
                   spill_record(COLLISION, PAIRED, 20300, 20000, 404, quality=5000,
                                hash_=spilled, strand=1),
                   spill_pair(UNPAIRED, 20300, 1, 20000, 0, 6000, 400, 403),
                   spill_parked(DRAIN, 5, 31, 0x503, 401, 20400, mate_strand=1)],
           status=answer(5, 0, 0, 4, 2, 1, 1, 2))


@test
def completed_mates_leave_the_winner_marked():
    first = name_hash(6, 40, 0x601)
    second = name_hash(6, 41, 0x602)
    model = run(beat(mate(30300, 1, 30151, 30000, 0, 500, first, quality=10),
                     mate(30300, 1, 30152, 30000, 0, 501, second, quality=20)),
                beat(mate(30000, 0, 30160, 30300, 1, 502, first, quality=10),
                     mate(30000, 0, 30161, 30300, 1, 503, second, quality=20)),
                beat(end_word()))
    # The first mates hold the canonical end and count themselves there; each pair operation
    # takes its mate off again, so the winner is marked and the loser is a duplicate.
    expect(model, marks=[(501, 0), (503, 0), (500, 1), (502, 1)],
           status=answer(4, 4, 2, 0, 0, 0, 0, 0))


@test
def index_span_counts_an_unpaired_mate():
    first = name_hash(7, 50, 0x701)
    second = name_hash(7, 51, 0x702)
    model = run(beat(mate(40000, 0, 40000, 40300, 1, 600, first, quality=100),
                     mate(40000, 0, 40000, 40300, 1, 601, second, quality=100)),
                beat(mate(40300, 1, 40151, 40000, 0, 602, first, quality=100),
                     mate(40300, 1, 40152, 40000, 0, 700_000, second, quality=100)),
                beat(end_word()))
    # The second pair spans more than 65,535 indices and leaves as a PAIR word. Its second
    # mate registers the canonical end as unpaired, so the on-chip pair is spilled too.
    expect(model,
           spills=[spill_pair(INDEX, 40300, 1, 40000, 0, 200, 601, 700_000),
                   spill_pair(UNPAIRED, 40300, 1, 40000, 0, 200, 600, 602)],
           status=answer(4, 0, 0, 2, 1, 0, 1, 0))


@test
def signature_spill_leaves_its_mate_counted():
    held = name_hash(8, 60, 0x801)
    other = name_hash(8, 61, 0x802)
    model = run(beat(mate(50000, 0, 50000, 50300, 1, 800, held, quality=100),
                     mate(50300, 1, 50151, 50010, 0, 801, other, quality=100)),
                beat(mate(50300, 1, 50160, 50000, 0, 802, held, quality=100),
                     mate(50010, 0, 50161, 50300, 1, 803, other, quality=100)),
                beat(end_word()))
    # 801 holds the canonical end of its pair and counts itself there when it parks. Its
    # pair has another signature than the pair that holds the key, so it leaves as a
    # SIGNATURE word and takes nothing off, and the kept winner goes to the host.
    expect(model,
           spills=[spill_pair(SIGNATURE, 50300, 1, 50010, 0, 200, 801, 803),
                   spill_pair(UNPAIRED, 50300, 1, 50000, 0, 200, 800, 802)],
           status=answer(4, 0, 0, 2, 0, 0, 2, 0))


@test
def shared_name_hash_takes_nothing_below_zero():
    shared = name_hash(9, 70, 0x901)
    model = run(beat(mate(60000, 0, 60000, 59800, 0, 900, shared, quality=10),
                     mate(60100, 0, 60100, 60900, 0, 901, shared, quality=20)),
                beat(end_word()))
    # 900 counts itself at 60000, its own canonical end. 901 has the same name hash, so
    # the two pair up with 901's ends: a registration at 60100 and the pair at 60900,
    # where the take-off finds nothing counted and the count stays at zero.
    expect(model, marks=[(900, 0), (901, 0)], status=answer(2, 2, 0, 0, 0, 0, 0, 0))


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
