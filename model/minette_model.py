# Minette-DUP reference model

import collections

WINDOW_RESET = 384
WINDOW_MAX = 384
MAX_INSERT_RESET = 1000
PENDING_BANKS = 16
GROUP_BANKS = 8
SETS = 256
INDEX_DELTA_MAX = 65535
UNPAIRED_MAX = (1 << 14) - 1

KIND_RECORD = 0
KIND_CONFIG = 1
KIND_STATUS = 2
KIND_END = 3

ADDR_WINDOW = 0x00
ADDR_MAX_INSERT = 0x01
ADDR_CONTROL = 0x02

SPILL_RECORD = 1
SPILL_PARKED = 2
SPILL_PAIR = 3
SPILL_FRAGMENT = 4
SPILL_NOTICE = 5

UNSORTED = 1
WINDOW = 2
INSERT = 3
COLLISION = 4
STALE = 5
SWEEP = 6
DRAIN = 7
INDEX = 8
REFUSED = 9
SIGNATURE = 10
UNPAIRED = 11

OP_REG = 2
OP_FRAG = 3
OP_PAIR = 4

GROUP_PRESENCE = 1
GROUP_FRAG = 2
GROUP_PAIR = 3

COUNTER_NAMES = ("records_in", "marks_out", "duplicates_out", "spill_words_out",
                 "spills_lane", "spills_pending", "spills_group", "collisions")

# Field tables: name, lowest bit, width
DESCRIPTOR_FIELDS = (
    ("kind", 0, 2), ("paired", 2, 1), ("mate_mapped", 3, 1), ("first", 4, 1),
    ("secondary", 5, 1), ("unmapped", 6, 1), ("qc_fail", 7, 1), ("library", 8, 8),
    ("strand", 16, 1), ("mate_strand", 17, 1), ("position", 18, 32),
    ("mate_position", 50, 32), ("quality", 82, 16), ("index", 98, 32),
    ("name_hash", 130, 48), ("sort_offset", 178, 14))

CONFIG_FIELDS = (("kind", 0, 2), ("address", 8, 8), ("data", 18, 32))

RECORD_SPILL_FIELDS = (
    ("kind", 0, 4), ("reason", 4, 4), ("flags", 8, 6), ("library", 14, 8),
    ("strand", 22, 1), ("mate_strand", 23, 1), ("position", 24, 32),
    ("mate_position", 56, 32), ("quality", 88, 16), ("index", 104, 32),
    ("name_hash", 136, 48))

PARKED_SPILL_FIELDS = (
    ("kind", 0, 4), ("reason", 4, 4), ("bank", 8, 4), ("set", 12, 8), ("tag", 20, 36),
    ("index", 56, 32), ("quality", 88, 16), ("mate_position", 104, 32),
    ("strand", 136, 1), ("mate_strand", 137, 1), ("library", 138, 8))

PAIR_SPILL_FIELDS = (
    ("kind", 0, 4), ("reason", 4, 4), ("library", 8, 8), ("position", 16, 32),
    ("strand", 48, 1), ("other_position", 49, 32), ("other_strand", 81, 1),
    ("score", 82, 17), ("index_low", 99, 32), ("index_high", 131, 32))

FRAGMENT_SPILL_FIELDS = (
    ("kind", 0, 4), ("reason", 4, 4), ("library", 8, 8), ("position", 16, 32),
    ("strand", 48, 1), ("quality", 49, 16), ("index", 65, 32))

NOTICE_SPILL_FIELDS = (
    ("kind", 0, 4), ("reason", 4, 4), ("library", 8, 8), ("position", 16, 32),
    ("strand", 48, 1), ("index", 49, 32))


def pack(fields, **values):
    word = 0
    for name, low, width in fields:
        value = values.pop(name, 0)
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    if values:
        raise ValueError(f"unknown fields {sorted(values)}")
    return word


def unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


class Record:
    def __init__(self, word):
        self.__dict__.update(unpack(DESCRIPTOR_FIELDS, word))
        if self.sort_offset >= 1 << 13:
            self.sort_offset -= 1 << 14
        self.flags = (word >> 2) & 0x3F
        self.sort_position = self.position + self.sort_offset


def record_word(position, sort_offset=0, *, paired=1, mate_mapped=1, first=0, secondary=0,
                unmapped=0, qc_fail=0, library=0, strand=0, mate_strand=0, mate_position=0,
                quality=0, index=0, name_hash=0):
    if not -(1 << 13) <= sort_offset < 1 << 13:
        raise ValueError(f"sort offset {sort_offset} does not fit 14 bits")
    return pack(DESCRIPTOR_FIELDS, kind=KIND_RECORD, paired=paired, mate_mapped=mate_mapped,
                first=first, secondary=secondary, unmapped=unmapped, qc_fail=qc_fail,
                library=library, strand=strand, mate_strand=mate_strand, position=position,
                mate_position=mate_position, quality=quality, index=index,
                name_hash=name_hash, sort_offset=sort_offset & 0x3FFF)


def config_word(address, data):
    return pack(CONFIG_FIELDS, kind=KIND_CONFIG, address=address, data=data)


def status_word():
    return KIND_STATUS


def end_word():
    return KIND_END


def name_hash(bank, row, tag):
    return tag << 12 | bank << 8 | row


def record_spill(record, reason):
    return pack(RECORD_SPILL_FIELDS, kind=SPILL_RECORD, reason=reason, flags=record.flags,
                library=record.library, strand=record.strand, mate_strand=record.mate_strand,
                position=record.position, mate_position=record.mate_position,
                quality=record.quality, index=record.index, name_hash=record.name_hash)


def parked_spill(bank, row, entry, reason):
    return pack(PARKED_SPILL_FIELDS, kind=SPILL_PARKED, reason=reason, bank=bank, set=row,
                tag=entry.tag, index=entry.index, quality=entry.quality,
                mate_position=entry.mate_position, strand=entry.strand,
                mate_strand=entry.mate_strand, library=entry.library)


def pair_spill(pair, reason):
    return pack(PAIR_SPILL_FIELDS, kind=SPILL_PAIR, reason=reason, library=pair.library,
                position=pair.position, strand=pair.strand,
                other_position=pair.position - pair.other_delta, other_strand=pair.other_strand,
                score=pair.score, index_low=pair.index, index_high=pair.index + pair.index_delta)


def fragment_spill(fragment, reason):
    return pack(FRAGMENT_SPILL_FIELDS, kind=SPILL_FRAGMENT, reason=reason,
                library=fragment.library, position=fragment.position, strand=fragment.strand,
                quality=fragment.score, index=fragment.index)


def notice_spill(registration):
    return pack(NOTICE_SPILL_FIELDS, kind=SPILL_NOTICE, reason=REFUSED,
                library=registration.library, position=registration.position,
                strand=registration.strand, index=registration.index)


PendingEntry = collections.namedtuple(
    "PendingEntry", "tag index quality mate_position strand mate_strand library")


class Operation:
    def __init__(self, kind, library, position, strand, index, score=0, other_delta=0,
                 other_strand=0, index_delta=0, count=0):
        self.kind = kind
        self.count = count
        self.library = library
        self.position = position
        self.strand = strand
        self.index = index
        self.score = score
        self.other_delta = other_delta
        self.other_strand = other_strand
        self.index_delta = index_delta


class Group:
    def __init__(self, kind, operation):
        self.kind = kind
        self.library = operation.library
        self.position = operation.position
        self.strand = operation.strand
        self.unpaired = 0
        self.take(operation)

    def take(self, operation):
        self.score = operation.score
        self.index = operation.index
        self.other_delta = operation.other_delta
        self.other_strand = operation.other_strand
        self.index_delta = operation.index_delta


class Model:
    def __init__(self):
        self.window = WINDOW_RESET
        self.max_insert = MAX_INSERT_RESET
        self.enable = 1
        self.stream_position = 0
        self.pending = [[None] * SETS for _ in range(PENDING_BANKS)]
        self.groups = [[None] * SETS for _ in range(GROUP_BANKS)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.beat_count = 0
        self.marks = []
        self.spills = []
        self.status = []
        self.requests = []
        self.events = collections.Counter()

    def run(self, beats):
        for _, lanes, words in beats:
            self.beat(lanes, words)
        return self

    # Apply a beat in lane order, with its configuration writes from the next beat on
    def beat(self, lanes, words):
        writes = []
        status_request = False
        end_of_shard = False
        for lane in range(4):
            if not lanes >> lane & 1:
                continue
            if end_of_shard:
                raise ValueError(f"beat {self.beat_count}: descriptor after end of shard")
            word = words[lane]
            kind = word & 3
            if kind == KIND_RECORD:
                self.record(Record(word))
            elif kind == KIND_CONFIG:
                fields = unpack(CONFIG_FIELDS, word)
                writes.append((fields["address"], fields["data"]))
            elif kind == KIND_STATUS:
                status_request = True
            else:
                end_of_shard = True

        for address, data in writes:
            self.write(address, data)

        if status_request:
            self.requests.append((self.beat_count, self.counters["records_in"] & 0xFFFFFFFF))
            self.events["status request"] += 1
        if end_of_shard:
            self.drain()
        self.beat_count += 1

    def write(self, address, data):
        if address == ADDR_WINDOW:
            self.window = min(data, WINDOW_MAX)
        elif address == ADDR_MAX_INSERT:
            self.max_insert = data & 0xFFFF
        elif address == ADDR_CONTROL:
            self.enable = data & 1

    # Outputs
    def mark(self, index, duplicate):
        self.marks.append(duplicate << 32 | index)
        self.counters["marks_out"] += 1
        self.counters["duplicates_out"] += duplicate

    def spill(self, word, group):
        self.spills.append(word)
        self.counters["spill_words_out"] += 1
        self.counters["spills_" + group] += 1

    # Lane classification
    def record(self, record):
        for value in (record.position, record.mate_position, record.sort_position):
            if not 0 <= value < 1 << 31:
                raise ValueError(f"record {record.index} has a position outside 0 to 2^31 - 1")
        self.counters["records_in"] += 1

        if not self.enable:
            self.events["immediate (disabled)"] += 1
            self.mark(record.index, 0)
            return

        if record.unmapped or record.secondary or record.qc_fail:
            self.events["immediate"] += 1
            self.mark(record.index, 0)
            return

        sort_position = record.sort_position
        if sort_position < self.stream_position:
            self.events["unsorted"] += 1
            self.spill(record_spill(record, UNSORTED), "lane")
            return
        self.stream_position = sort_position

        if abs(record.sort_offset) > self.window:
            self.events["window"] += 1
            self.spill(record_spill(record, WINDOW), "lane")
            return

        own_end = Operation(OP_REG, record.library, record.position, record.strand, record.index)
        if record.paired and record.mate_mapped:
            if abs(record.mate_position - record.position) > self.max_insert:
                self.events["insert"] += 1
                self.spill(record_spill(record, INSERT), "lane")
                self.operate(own_end, sort_position)
            else:
                self.request(record, own_end)
            return

        self.events["fragment"] += 1
        fragment = Operation(OP_FRAG, record.library, record.position, record.strand,
                             record.index, score=record.quality)
        self.operate(fragment, sort_position)

    # Pending bank request, judged against the record's own sort position
    def request(self, record, own_end):
        sort_position = record.sort_position
        # A registration at the pair's canonical end stands for a mate that is not paired yet
        own = (record.position, record.strand)
        mate = (record.mate_position, record.mate_strand)
        claim = Operation(OP_REG, record.library, record.position, record.strand, record.index,
                          count=1 if own >= mate else 0)
        bank = record.name_hash >> 8 & 0xF
        row = record.name_hash & 0xFF
        tag = record.name_hash >> 12
        occupant = self.pending[bank][row]

        if occupant is not None and occupant.mate_position + self.window < sort_position:
            self.events["park and evict"] += 1
            self.spill(parked_spill(bank, row, occupant, STALE), "pending")
            occupant = None

        if occupant is None:
            self.events["park"] += 1
            self.pending[bank][row] = PendingEntry(
                tag, record.index, record.quality, record.mate_position, record.strand,
                record.mate_strand, record.library)
            self.operate(claim, sort_position)
            return

        if occupant.tag != tag:
            self.events["pending collision"] += 1
            self.counters["collisions"] += 1
            self.spill(record_spill(record, COLLISION), "lane")
            self.operate(claim, sort_position)
            return

        self.events["hit"] += 1
        self.pending[bank][row] = None
        self.pair(record, occupant, own_end, claim)

    # Pair formation after a hit
    def pair(self, record, occupant, own_end, claim):
        sort_position = record.sort_position
        own = (record.position, record.strand)
        mate = (record.mate_position, record.mate_strand)
        canonical = max(own, mate)
        other = min(own, mate)
        index_low = min(record.index, occupant.index)
        index_high = max(record.index, occupant.index)
        pair = Operation(OP_PAIR, record.library, canonical[0], canonical[1], index_low,
                         score=record.quality + occupant.quality,
                         other_delta=canonical[0] - other[0], other_strand=other[1],
                         index_delta=index_high - index_low, count=1 if mate == canonical else 0)

        if pair.index_delta > INDEX_DELTA_MAX:
            self.events["pair index"] += 1
            self.spill(pair_spill(pair, INDEX), "lane")
            self.operate(claim, sort_position)
            return

        if own != canonical:
            self.operate(own_end, sort_position)
        self.operate(pair, sort_position)

    # Group bank operation at one end key
    def operate(self, operation, sort_position):
        bank = operation.strand << 2 | operation.position & 3
        row = operation.position >> 2 & 0xFF
        group = self.groups[bank][row]

        if group is not None and group.position + self.window < sort_position:
            self.events["close on the spot"] += 1
            self.close(group)
            self.groups[bank][row] = group = None

        if group is not None and (group.library != operation.library
                                  or group.position != operation.position):
            self.refuse(operation)
            return

        if operation.kind == OP_REG:
            self.register(bank, row, group, operation)
            self.count(self.groups[bank][row], operation)
        elif operation.kind == OP_FRAG:
            self.fragment(bank, row, group, operation)
        elif self.pair_group(bank, row, group, operation):
            self.count(self.groups[bank][row], operation)

    # A claim adds one unpaired mate and a pair operation that completes a claimed mate
    # takes one off, unless the pair leaves as a SIGNATURE word; the count holds at its
    # maximum once it gets there and stays at zero where a pair of two templates with
    # one name hash takes off what was never counted
    def count(self, group, operation):
        if group is None or not operation.count or group.unpaired == UNPAIRED_MAX:
            return
        if operation.kind == OP_REG:
            group.unpaired += 1
        elif group.unpaired:
            group.unpaired -= 1

    def refuse(self, operation):
        self.events["refused"] += 1
        self.counters["collisions"] += 1
        if operation.kind == OP_REG:
            self.spill(notice_spill(operation), "group")
        elif operation.kind == OP_FRAG:
            self.spill(fragment_spill(operation, REFUSED), "group")
        else:
            self.spill(pair_spill(operation, REFUSED), "group")

    def register(self, bank, row, group, operation):
        if group is None:
            self.groups[bank][row] = Group(GROUP_PRESENCE, operation)
        elif group.kind == GROUP_FRAG:
            self.events["fragment demoted"] += 1
            self.mark(group.index, 1)
            group.kind = GROUP_PRESENCE

    def fragment(self, bank, row, group, operation):
        if group is None:
            self.groups[bank][row] = Group(GROUP_FRAG, operation)
        elif group.kind != GROUP_FRAG:
            self.events["fragment behind pair"] += 1
            self.mark(operation.index, 1)
        elif (operation.score, -operation.index) > (group.score, -group.index):
            self.events["fragment replaced"] += 1
            self.mark(group.index, 1)
            group.take(operation)
        else:
            self.events["fragment lost"] += 1
            self.mark(operation.index, 1)

    def pair_group(self, bank, row, group, operation):
        if group is None:
            self.groups[bank][row] = Group(GROUP_PAIR, operation)
        elif group.kind == GROUP_PRESENCE:
            group.kind = GROUP_PAIR
            group.take(operation)
        elif group.kind == GROUP_FRAG:
            self.events["fragment demoted"] += 1
            self.mark(group.index, 1)
            group.kind = GROUP_PAIR
            group.take(operation)
        elif (group.other_delta, group.other_strand) != (operation.other_delta,
                                                          operation.other_strand):
            self.events["signature"] += 1
            self.spill(pair_spill(operation, SIGNATURE), "group")
            return False
        elif (operation.score, -operation.index) > (group.score, -group.index):
            self.events["pair replaced"] += 1
            self.mark(group.index, 1)
            self.mark(group.index + group.index_delta, 1)
            group.take(operation)
        else:
            self.events["pair lost"] += 1
            self.mark(operation.index, 1)
            self.mark(operation.index + operation.index_delta, 1)
        return True

    def close(self, group):
        if group.kind == GROUP_PAIR and group.unpaired:
            self.events["winner spilled"] += 1
            self.spill(pair_spill(group, UNPAIRED), "group")
        elif group.kind == GROUP_PAIR:
            self.mark(group.index, 0)
            self.mark(group.index + group.index_delta, 0)
        elif group.kind == GROUP_FRAG:
            self.mark(group.index, 0)

    # Close every group, evict every parked mate and answer at end of shard
    def drain(self):
        for bank in range(GROUP_BANKS):
            for row in range(SETS):
                group = self.groups[bank][row]
                if group is not None:
                    self.events["close at drain"] += 1
                    self.close(group)
                    self.groups[bank][row] = None

        # A mate that is already stale against the stream position may have been taken by the
        # sweeper before the drain, so it is reported as SWEEP whoever evicts it.
        for bank in range(PENDING_BANKS):
            for row in range(SETS):
                occupant = self.pending[bank][row]
                if occupant is None:
                    continue
                if occupant.mate_position + self.window < self.stream_position:
                    reason = SWEEP
                else:
                    reason = DRAIN
                self.events["evicted at drain, " + ("sweep" if reason == SWEEP else "drain")] += 1
                self.spill(parked_spill(bank, row, occupant, reason), "pending")
                self.pending[bank][row] = None

        for name in COUNTER_NAMES:
            self.status.append(1 << 32 | self.counters[name] & 0xFFFFFFFF)
        self.stream_position = 0
