// Minette-DUP top-level testbench

module minette_dup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // case table sizes
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_MARKS  = 65536;
  localparam int MAX_SPILLS = 8192;
  localparam int MAX_STATUS = 512;

  // reset, init and watchdog
  localparam int RESET_CYCLES = 4;
  localparam int INIT_CYCLES  = 256;
  localparam int READY_SLACK  = 64;
  localparam int QUIET_LIMIT  = 10000;
  localparam int PRINT_LIMIT  = 100;

  // pending round trip
  localparam int PENDING_RTT = 9;
  localparam int BANKS       = 16;

  // spill kinds
  localparam logic [3:0] SPILL_RECORD   = 4'd1;
  localparam logic [3:0] SPILL_PARKED   = 4'd2;
  localparam logic [3:0] SPILL_PAIR     = 4'd3;
  localparam logic [3:0] SPILL_FRAGMENT = 4'd4;
  localparam logic [3:0] SPILL_NOTICE   = 4'd5;

  // spill reasons
  localparam logic [3:0] REASON_WINDOW    = 4'd2;
  localparam logic [3:0] REASON_COLLISION = 4'd4;
  localparam logic [3:0] REASON_STALE     = 4'd5;
  localparam logic [3:0] REASON_SWEEP     = 4'd6;
  localparam logic [3:0] REASON_DRAIN     = 4'd7;
  localparam logic [3:0] REASON_INDEX     = 4'd8;
  localparam logic [3:0] REASON_REFUSED   = 4'd9;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW    = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [3:0]   rec_lanes = '0;
  logic [767:0] rec_data = '0;
  logic         mark_valid;
  logic         mark_ready = 1'b0;
  logic [3:0]   mark_lanes;
  logic         mark_status;
  logic [131:0] mark_data;
  logic         spill_valid;
  logic         spill_ready = 1'b0;
  logic [191:0] spill_data;

  minette_dup dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_lanes   (rec_lanes),
    .rec_data    (rec_data),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_lanes  (mark_lanes),
    .mark_status (mark_status),
    .mark_data   (mark_data),
    .spill_valid (spill_valid),
    .spill_ready (spill_ready),
    .spill_data  (spill_data)
  );

  // run settings
  real   period_ns = 0.9;
  string test_name = "smoke";
  string case_name;
  int    seed = 1;
  int    ready_mode = READY_RANDOM;
  int    ready_percent = 75;
  int    hold_status = 0;
  int    hold_marks = 0;
  int    idle_start = 0;
  longint max_cycles = 0;
  bit    trace = 1'b0;

  // case tables
  logic [775:0] stim [0:MAX_BEATS-1];
  logic [32:0]  mark_want [0:MAX_MARKS-1];
  logic [191:0] spill_want [0:MAX_SPILLS-1];
  logic [32:0]  status_want [0:MAX_STATUS-1];
  logic [31:0]  counts [0:3];
  int num_beats = 0;
  int num_marks = 0;
  int num_spills = 0;
  int num_status = 0;

  // expected multisets and outcome per record
  int unsigned  want_mark [logic [32:0]];
  int unsigned  want_spill [logic [191:0]];
  logic [32:0]  want_mark_of [logic [31:0]];
  logic [191:0] want_spill_of [logic [31:0]];
  int marks_left = 0;
  int spills_left = 0;

  // records accepted and records that left
  int unsigned  accepted_count [logic [31:0]];
  int unsigned  left_count [logic [31:0]];
  logic [191:0] left_word [logic [31:0]];
  bit           left_as_spill [logic [31:0]];
  longint       accept_cycle [logic [31:0]];
  longint       spill_cycle [logic [31:0]];
  longint       mark_cycle [logic [31:0]];

  // port counters since the last reset
  longint records_total = 0;
  longint marks_seen = 0;
  longint duplicates_seen = 0;
  longint spills_seen = 0;
  longint spills_class [0:2] = '{0, 0, 0};
  longint collisions_seen = 0;
  int     beats_accepted = 0;

  // status answers in request order
  typedef struct {
    bit     is_end;
    longint records_floor;
    longint marks_floor;
    longint spills_floor;
  } answer_t;
  answer_t      answers [$];
  longint       counter_base [0:7] = '{default: 0};
  int           end_answers_seen = 0;
  int           answers_seen = 0;
  bit           status_half = 0;
  logic [131:0] status_first = '0;
  bit           eos_pending = 0;

  // throughput, timed after the first beats fill the block
  localparam int WORKLOAD_WARMUP_BEATS = 500;
  int     warmup_beats = 0;
  longint first_record_edge = 0;
  longint last_record_edge = 0;
  longint records_timed = 0;

  // macro accesses at the first and the last record beat
  longint unsigned flow_reads_first [$];
  longint unsigned flow_writes_first [$];
  longint unsigned flow_reads_last [$];
  longint unsigned flow_writes_last [$];

  // edge counting and the reset guard
  longint cycle = 0;
  int     low_run = 0;
  int     high_run = 0;
  bit     guard = 0;
  bit     guard_seen = 0;
  longint ready_edge = 0;
  longint first_accept_edge = 0;

  // record driver
  int beat_next = 0;
  int beat_stop = 0;
  int idle_left = 0;
  bit beat_loaded = 0;
  bit skip_idle = 0;

  // watchdog and checking
  bit     checking = 0;
  longint quiet = 0;
  int     errors = 0;
  int     unsigned rng = 32'h1234_5678;
  int     stall_kind [0:1] = '{0, 0};
  int     stall_left [0:1] = '{0, 0};
  int     hold_left = 0;
  bit     hold_armed = 0;
  int     marks_hold_left = 0;
  bit     marks_held = 0;
  int     start_idle_left = 0;

  // port values seen at the last falling edge
  logic         seen_rec_valid = '0;
  logic         seen_rec_ready = '0;
  logic [3:0]   seen_rec_lanes = '0;
  logic [767:0] seen_rec_data = '0;
  logic         seen_mark_valid = '0;
  logic         seen_mark_ready = '0;
  logic [3:0]   seen_mark_lanes = '0;
  logic         seen_mark_status = '0;
  logic [131:0] seen_mark_data = '0;
  logic         seen_spill_valid = '0;
  logic         seen_spill_ready = '0;
  logic [191:0] seen_spill_data = '0;

  // Reporting

  function automatic void mismatch(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $error("%s: %s", case_name, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("further mismatches are counted but not printed");
  endfunction

  function automatic string reason_name(logic [3:0] reason);
    case (reason)
      4'd1: return "UNSORTED";
      4'd2: return "WINDOW";
      4'd3: return "INSERT";
      4'd4: return "COLLISION";
      4'd5: return "STALE";
      4'd6: return "SWEEP";
      4'd7: return "DRAIN";
      4'd8: return "INDEX";
      4'd9: return "REFUSED";
      4'd10: return "SIGNATURE";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

  function automatic string describe_mark(logic [32:0] word);
    return $sformatf("mark index %0d dup %0d", word[31:0], word[32]);
  endfunction

  function automatic string describe_spill(logic [191:0] word);
    string reason = reason_name(word[7:4]);
    case (word[3:0])
      SPILL_RECORD:
        return $sformatf("RECORD %s index %0d position %0d strand %0d mate %0d hash %h",
                         reason, word[135:104], word[55:24], word[22], word[87:56], word[183:136]);
      SPILL_PARKED:
        return $sformatf("PARKED %s index %0d bank %0d set %0d tag %h mate %0d",
                         reason, word[87:56], word[11:8], word[19:12], word[55:20], word[135:104]);
      SPILL_PAIR:
        return $sformatf("PAIR %s indices %0d and %0d library %0d position %0d/%0d other %0d/%0d score %0d",
                         reason, word[130:99], word[162:131], word[15:8], word[47:16], word[48],
                         word[80:49], word[81], word[98:82]);
      SPILL_FRAGMENT:
        return $sformatf("FRAGMENT %s index %0d library %0d position %0d/%0d quality %0d",
                         reason, word[96:65], word[15:8], word[47:16], word[48], word[64:49]);
      SPILL_NOTICE:
        return $sformatf("NOTICE %s index %0d library %0d position %0d/%0d",
                         reason, word[80:49], word[15:8], word[47:16], word[48]);
      default:
        return $sformatf("unknown spill word %h", word);
    endcase
  endfunction

  function automatic string expected_for(logic [31:0] index);
    if (want_mark_of.exists(index))
      return describe_mark(want_mark_of[index]);
    if (want_spill_of.exists(index))
      return describe_spill(want_spill_of[index]);
    return "no outcome";
  endfunction

  function automatic string seen_for(logic [31:0] index);
    if (!left_word.exists(index))
      return "nothing";
    if (left_as_spill[index])
      return describe_spill(left_word[index]);
    return describe_mark(left_word[index][32:0]);
  endfunction

  // Word formats

  function automatic logic [191:0] record_descriptor(
      input logic [31:0] index, input logic [31:0] position, input int offset,
      input bit paired, input logic [31:0] mate_position, input bit strand,
      input bit mate_strand, input logic [15:0] quality, input logic [47:0] name_hash);
    logic [191:0] word = '0;
    word[2]       = paired;
    word[3]       = paired;
    word[16]      = strand;
    word[17]      = mate_strand;
    word[49:18]   = position;
    word[81:50]   = mate_position;
    word[97:82]   = quality;
    word[129:98]  = index;
    word[177:130] = name_hash;
    word[191:178] = 14'(offset);
    return word;
  endfunction

  function automatic logic [191:0] record_spill(input logic [191:0] descriptor,
                                                input logic [3:0] reason);
    logic [191:0] word = '0;
    word[3:0]     = SPILL_RECORD;
    word[7:4]     = reason;
    word[13:8]    = descriptor[7:2];
    word[21:14]   = descriptor[15:8];
    word[22]      = descriptor[16];
    word[23]      = descriptor[17];
    word[55:24]   = descriptor[49:18];
    word[87:56]   = descriptor[81:50];
    word[103:88]  = descriptor[97:82];
    word[135:104] = descriptor[129:98];
    word[183:136] = descriptor[177:130];
    return word;
  endfunction

  function automatic logic [191:0] parked_spill(input logic [191:0] descriptor,
                                                input logic [3:0] reason);
    logic [191:0] word = '0;
    word[3:0]     = SPILL_PARKED;
    word[7:4]     = reason;
    word[11:8]    = descriptor[141:138];
    word[19:12]   = descriptor[137:130];
    word[55:20]   = descriptor[177:142];
    word[87:56]   = descriptor[129:98];
    word[103:88]  = descriptor[97:82];
    word[135:104] = descriptor[81:50];
    word[136]     = descriptor[16];
    word[137]     = descriptor[17];
    word[145:138] = descriptor[15:8];
    return word;
  endfunction

  // Expectations

  function automatic void clear_expectations();
    want_mark.delete();
    want_spill.delete();
    want_mark_of.delete();
    want_spill_of.delete();
    marks_left = 0;
    spills_left = 0;
  endfunction

  function automatic logic [191:0] spill_key(logic [191:0] word);
    if (word[3:0] == SPILL_PARKED)
      word[7:4] = 4'd0;
    return word;
  endfunction

  function automatic void expect_mark(logic [32:0] word);
    want_mark[word] = want_mark.exists(word) ? want_mark[word] + 1 : 1;
    want_mark_of[word[31:0]] = word;
    marks_left++;
  endfunction

  function automatic void expect_spill(logic [191:0] word);
    word = spill_key(word);
    want_spill[word] = want_spill.exists(word) ? want_spill[word] + 1 : 1;
    case (word[3:0])
      SPILL_RECORD:   want_spill_of[word[135:104]] = word;
      SPILL_PARKED:   want_spill_of[word[87:56]] = word;
      SPILL_FRAGMENT: want_spill_of[word[96:65]] = word;
      SPILL_PAIR: begin
        want_spill_of[word[130:99]] = word;
        want_spill_of[word[162:131]] = word;
      end
      default: ;
    endcase
    spills_left++;
  endfunction

  // Forget every record in flight and load the case's outcomes again.
  // Status counters are cleared by reset only, so a rerun expects them on top of their current values.
  function automatic void arm_case();
    counter_base[0] = records_total;
    counter_base[1] = marks_seen;
    counter_base[2] = duplicates_seen;
    counter_base[3] = spills_seen;
    counter_base[4] = spills_class[0];
    counter_base[5] = spills_class[1];
    counter_base[6] = spills_class[2];
    counter_base[7] = collisions_seen;
    clear_expectations();
    for (int i = 0; i < num_marks; i++)
      expect_mark(mark_want[i]);
    for (int i = 0; i < num_spills; i++)
      expect_spill(spill_want[i]);
    accepted_count.delete();
    left_count.delete();
    left_word.delete();
    left_as_spill.delete();
    accept_cycle.delete();
    spill_cycle.delete();
    answers.delete();
    answers_seen = 0;
    end_answers_seen = 0;
    status_half = 1'b0;
    hold_armed = 1'b0;
    hold_left = 0;
    marks_hold_left = 0;
    marks_held = 1'b0;
    eos_pending = 1'b0;
    beats_accepted = 0;
    ready_edge = -1;
    first_accept_edge = -1;
  endfunction

  function automatic void clear_port_counters();
    records_total = 0;
    marks_seen = 0;
    duplicates_seen = 0;
    spills_seen = 0;
    spills_class[0] = 0;
    spills_class[1] = 0;
    spills_class[2] = 0;
    collisions_seen = 0;
  endfunction

  // Outcome checks

  function automatic void record_left(logic [31:0] index, logic [191:0] word, bit as_spill);
    if (!accepted_count.exists(index)) begin
      mismatch($sformatf("record %0d left as %s but was never accepted", index,
                         as_spill ? describe_spill(word) : describe_mark(word[32:0])));
      return;
    end
    if (left_count.exists(index) && left_count[index] >= accepted_count[index]) begin
      mismatch($sformatf("record %0d left twice: first as %s, again as %s", index,
                         seen_for(index),
                         as_spill ? describe_spill(word) : describe_mark(word[32:0])));
      return;
    end
    left_count[index] = left_count.exists(index) ? left_count[index] + 1 : 1;
    left_word[index] = word;
    left_as_spill[index] = as_spill;
  endfunction

  function automatic void take_mark(logic [32:0] word);
    marks_seen++;
    duplicates_seen += word[32];
    if (want_mark.exists(word) && want_mark[word] != 0) begin
      want_mark[word]--;
      marks_left--;
    end else begin
      mismatch($sformatf("record %0d: expected %s, seen %s", word[31:0],
                         expected_for(word[31:0]), describe_mark(word)));
    end
    mark_cycle[word[31:0]] = cycle;
    record_left(word[31:0], {159'b0, word}, 1'b0);
  endfunction

  function automatic void take_spill(logic [191:0] word);
    logic [191:0] key;
    spills_seen++;
    case (word[3:0])
      SPILL_RECORD: spills_class[0]++;
      SPILL_PARKED: spills_class[1]++;
      SPILL_PAIR:   spills_class[word[7:4] == REASON_INDEX ? 0 : 2]++;
      default:      spills_class[2]++;
    endcase
    if ((word[3:0] == SPILL_RECORD && word[7:4] == REASON_COLLISION) || word[7:4] == REASON_REFUSED)
      collisions_seen++;

    // Compare PARKED words without their reason, which depends on when the sweeper passes
    key = spill_key(word);
    if (word[3:0] == SPILL_PARKED && (word[7:4] < REASON_STALE || word[7:4] > REASON_DRAIN))
      mismatch($sformatf("PARKED word with reason %0d: %h", word[7:4], word));
    if (want_spill.exists(key) && want_spill[key] != 0) begin
      want_spill[key]--;
      spills_left--;
    end else begin
      mismatch($sformatf("unexpected spill %s (%h); expected for that record: %s",
                         describe_spill(word), word, expected_for(spill_index(word))));
    end

    case (word[3:0])
      SPILL_RECORD: begin
        record_left(word[135:104], word, 1'b1);
        spill_cycle[word[135:104]] = cycle;
      end
      SPILL_PARKED: begin
        record_left(word[87:56], word, 1'b1);
        spill_cycle[word[87:56]] = cycle;
      end
      SPILL_FRAGMENT: record_left(word[96:65], word, 1'b1);
      SPILL_PAIR: begin
        record_left(word[130:99], word, 1'b1);
        record_left(word[162:131], word, 1'b1);
        spill_cycle[word[162:131]] = cycle;
      end
      SPILL_NOTICE: begin
        if (!accepted_count.exists(word[80:49]))
          mismatch($sformatf("notice for record %0d, which was never accepted", word[80:49]));
      end
      default: mismatch($sformatf("spill word of unknown kind %0d: %h", word[3:0], word));
    endcase
  endfunction

  function automatic logic [31:0] spill_index(logic [191:0] word);
    case (word[3:0])
      SPILL_RECORD:   return word[135:104];
      SPILL_PARKED:   return word[87:56];
      SPILL_PAIR:     return word[130:99];
      SPILL_FRAGMENT: return word[96:65];
      SPILL_NOTICE:   return word[80:49];
      default:        return '1;
    endcase
  endfunction

  function automatic void take_status(logic [131:0] first, logic [131:0] second);
    logic [32:0] words [0:7];
    longint value [0:7];
    answer_t request;
    for (int i = 0; i < 4; i++) begin
      words[i] = first[33*i +: 33];
      words[i+4] = second[33*i +: 33];
    end
    for (int i = 0; i < 8; i++)
      value[i] = longint'(words[i][31:0]);
    answers_seen++;

    if (answers.size() == 0) begin
      mismatch("status answer without a status request or end of shard");
      return;
    end
    request = answers.pop_front();
    for (int i = 0; i < 8; i++)
      if (words[i][32] !== request.is_end)
        mismatch($sformatf("status word %0d has end bit %0d, expected %0d", i, words[i][32],
                           request.is_end));
    if (((value[4] + value[5] + value[6]) & 64'hFFFF_FFFF) != value[3])
      mismatch($sformatf("status spill classes %0d + %0d + %0d differ from spill words %0d",
                         value[4], value[5], value[6], value[3]));
    if (value[2] > value[1])
      mismatch($sformatf("status duplicates %0d exceed marks %0d", value[2], value[1]));

    // End of shard: exact words, and every earlier outcome has left
    if (request.is_end) begin
      for (int i = 0; i < 8; i++) begin
        int slot = end_answers_seen * 8 + i;
        logic [32:0] want;
        if (slot >= num_status) begin
          mismatch($sformatf("end-of-shard answer %0d was not expected", end_answers_seen));
          break;
        end
        want = status_want[slot];
        want[31:0] = want[31:0] + 32'(counter_base[i]);
        if (words[i] !== want)
          mismatch($sformatf("end-of-shard answer %0d word %0d: expected %h, seen %h",
                             end_answers_seen, i, want, words[i]));
      end
      if (value[0] != (records_total & 64'hFFFF_FFFF) ||
          value[1] != (marks_seen & 64'hFFFF_FFFF) ||
          value[2] != (duplicates_seen & 64'hFFFF_FFFF) ||
          value[3] != (spills_seen & 64'hFFFF_FFFF) ||
          value[4] != (spills_class[0] & 64'hFFFF_FFFF) ||
          value[5] != (spills_class[1] & 64'hFFFF_FFFF) ||
          value[6] != (spills_class[2] & 64'hFFFF_FFFF) ||
          value[7] != (collisions_seen & 64'hFFFF_FFFF))
        mismatch($sformatf({"end-of-shard counters %0d %0d %0d %0d %0d %0d %0d %0d differ from the ports ",
                            "(records %0d marks %0d duplicates %0d spills %0d lane %0d pending %0d group %0d collisions %0d)"},
                           value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                           records_total, marks_seen, duplicates_seen, spills_seen, spills_class[0],
                           spills_class[1], spills_class[2], collisions_seen));
      end_answers_seen++;
      eos_pending = 1'b0;
      $display("  end-of-shard answer %0d at cycle %0d: records %0d marks %0d duplicates %0d spills %0d",
               end_answers_seen, cycle, value[0], value[1], value[2], value[3]);
    end else begin
      if (value[0] < request.records_floor || value[0] > records_total)
        mismatch($sformatf("status records_in %0d outside %0d..%0d", value[0],
                           request.records_floor, records_total));
      if (value[1] < request.marks_floor || value[1] > marks_seen)
        mismatch($sformatf("status marks_out %0d outside %0d..%0d", value[1],
                           request.marks_floor, marks_seen));
      if (value[3] < request.spills_floor || value[3] > spills_seen)
        mismatch($sformatf("status spill_words_out %0d outside %0d..%0d", value[3],
                           request.spills_floor, spills_seen));
      $display("  status answer at cycle %0d: records %0d marks %0d spills %0d", cycle, value[0],
               value[1], value[3]);
    end
  endfunction

  function automatic void take_mark_beat(logic [3:0] lanes, logic status, logic [131:0] data);
    if (status) begin
      if (!status_half) begin
        status_first = data;
        status_half = 1'b1;
      end else begin
        status_half = 1'b0;
        hold_armed = 1'b0;
        take_status(status_first, data);
      end
      return;
    end
    if (status_half)
      mismatch("mark beat between the two beats of a status answer");
    for (int i = 0; i < 4; i++)
      if (lanes[i])
        take_mark(data[33*i +: 33]);
  endfunction

  function automatic void take_beat(logic [3:0] lanes, logic [767:0] data);
    bit has_record = 1'b0;
    answer_t request;
    beats_accepted++;
    if (first_accept_edge < 0)
      first_accept_edge = cycle;

    // count records first, since a snapshot covers the whole beat
    for (int i = 0; i < 4; i++) begin
      logic [191:0] word = data[192*i +: 192];
      if (lanes[i] && word[1:0] == 2'd0) begin
        logic [31:0] index = word[129:98];
        accepted_count[index] = accepted_count.exists(index) ? accepted_count[index] + 1 : 1;
        accept_cycle[index] = cycle;
        records_total++;
        if (beats_accepted > warmup_beats)
          records_timed++;
        has_record = 1'b1;
      end
    end
    if (has_record && beats_accepted > warmup_beats) begin
      if (first_record_edge < 0) begin
        first_record_edge = cycle;
        flow_reads_first = macro_access::reads;
        flow_writes_first = macro_access::writes;
      end
      last_record_edge = cycle;
      flow_reads_last = macro_access::reads;
      flow_writes_last = macro_access::writes;
    end

    // queue status answers in lane order
    for (int i = 0; i < 4; i++) begin
      logic [191:0] word = data[192*i +: 192];
      if (lanes[i] && word[1]) begin
        request.is_end = word[0];
        request.records_floor = records_total;
        request.marks_floor = marks_seen;
        request.spills_floor = spills_seen;
        answers.push_back(request);
        if (word[0])
          eos_pending = 1'b1;
        // hold the mark port once, from the first status request
        if (!word[0] && hold_marks > 0 && !marks_held) begin
          marks_held = 1'b1;
          marks_hold_left = hold_marks;
          $display("  cycle %0d: holding mark_ready low for %0d cycles", cycle, hold_marks);
        end
      end
    end

    if (beats_accepted % 256 == 0)
      $display("  beat %0d of %0d at cycle %0d: marks %0d left %0d, spills %0d left %0d",
               beats_accepted, num_beats, cycle, marks_seen, marks_left, spills_seen, spills_left);
  endfunction

  // Ready patterns

  function automatic int unsigned random_below(int unsigned limit);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng % limit;
  endfunction

  // Stalls mode switches between open, random and held-low stretches per port
  function automatic logic next_ready(int port);
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      default: begin
        if (stall_left[port] == 0) begin
          stall_kind[port] = random_below(10);
          stall_left[port] = stall_kind[port] >= 7 ? 200 + random_below(400) : 50 + random_below(300);
        end
        stall_left[port]--;
        if (stall_kind[port] < 3)
          return 1'b1;
        if (stall_kind[port] < 7)
          return random_below(2) == 1;
        return 1'b0;
      end
    endcase
  endfunction

  // Edge counting

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      if (low_run >= 3) begin
        guard = 1'b1;
        guard_seen = 1'b1;
      end
    end else begin
      low_run = 0;
      high_run++;
      if (high_run > INIT_CYCLES)
        guard = 1'b0;
    end
  end

  // Monitor and driver, once a cycle at the falling edge

  always @(negedge clk) begin
    quiet++;

    // take the transfers of the last rising edge
    if (checking) begin
      if (seen_spill_valid === 1'b1 && seen_spill_ready) begin
        if (trace)
          $display("  cycle %0d: spill %s", cycle, describe_spill(seen_spill_data));
        take_spill(seen_spill_data);
        quiet = 0;
      end
      if (seen_mark_valid === 1'b1 && seen_mark_ready) begin
        if (trace)
          $display("  cycle %0d: mark beat lanes %b status %b data %h", cycle, seen_mark_lanes,
                   seen_mark_status, seen_mark_data);
        take_mark_beat(seen_mark_lanes, seen_mark_status, seen_mark_data);
        quiet = 0;
      end
      if (seen_rec_valid && seen_rec_ready === 1'b1) begin
        if (trace)
          $display("  cycle %0d: beat %0d accepted, lanes %b", cycle, beat_next, seen_rec_lanes);
        take_beat(seen_rec_lanes, seen_rec_data);
        quiet = 0;
      end
      if (seen_rec_ready === 1'b1 && ready_edge < 0)
        ready_edge = cycle;
    end

    // check the outputs after the last rising edge
    if (guard) begin
      quiet = 0;
      if (rec_ready !== 1'b0 || mark_valid !== 1'b0 || spill_valid !== 1'b0)
        mismatch($sformatf("cycle %0d: rec_ready %b mark_valid %b spill_valid %b in reset or init sweep",
                           cycle, rec_ready, mark_valid, spill_valid));
    end else if (guard_seen) begin
      if ($isunknown({rec_ready, mark_valid, spill_valid}))
        mismatch($sformatf("cycle %0d: unknown control output rec_ready %b mark_valid %b spill_valid %b",
                           cycle, rec_ready, mark_valid, spill_valid));
      if (mark_valid === 1'b1) begin
        if ($isunknown({mark_lanes, mark_status}))
          mismatch($sformatf("cycle %0d: unknown mark_lanes %b or mark_status %b", cycle, mark_lanes,
                             mark_status));
        if (mark_status === 1'b1 && mark_lanes !== 4'b1111)
          mismatch($sformatf("cycle %0d: status beat with mark_lanes %b", cycle, mark_lanes));
        if (mark_status === 1'b0 && !(mark_lanes inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          mismatch($sformatf("cycle %0d: mark_lanes %b not packed from word 0", cycle, mark_lanes));
        for (int i = 0; i < 4; i++)
          if (mark_lanes[i] && $isunknown(mark_data[33*i +: 33]))
            mismatch($sformatf("cycle %0d: unknown mark word %0d", cycle, i));
      end
      if (spill_valid === 1'b1 && $isunknown(spill_data))
        mismatch($sformatf("cycle %0d: unknown spill_data", cycle));

      // valid and data hold until taken, unless reset has begun
      if (rst_n && low_run == 0) begin
        if (seen_mark_valid === 1'b1 && !seen_mark_ready) begin
          bit changed;
          changed = mark_valid !== 1'b1 || mark_lanes !== seen_mark_lanes ||
                    mark_status !== seen_mark_status;
          for (int i = 0; i < 4; i++)
            if (seen_mark_lanes[i] && mark_data[33*i +: 33] !== seen_mark_data[33*i +: 33])
              changed = 1'b1;
          if (changed)
            mismatch($sformatf("cycle %0d: mark beat changed while not taken (lanes %b to %b, valid %b, status %b to %b, data %h to %h)",
                               cycle, seen_mark_lanes, mark_lanes, mark_valid, seen_mark_status, mark_status, seen_mark_data, mark_data));
        end
        if (seen_spill_valid === 1'b1 && !seen_spill_ready &&
            (spill_valid !== 1'b1 || spill_data !== seen_spill_data))
          mismatch($sformatf("cycle %0d: spill word changed while not taken", cycle));
      end

      if (checking && eos_pending && rec_ready !== 1'b0)
        mismatch($sformatf("cycle %0d: rec_ready is 1 before the end-of-shard answer is sent", cycle));
    end

    // count stalls that the testbench makes itself as progress
    if ((mark_valid === 1'b1 && !mark_ready) || (spill_valid === 1'b1 && !spill_ready))
      quiet = 0;

    // step the record driver
    if (seen_rec_valid && seen_rec_ready === 1'b1) begin
      beat_next++;
      beat_loaded = 1'b0;
    end
    if (beat_next < beat_stop) begin
      if (!beat_loaded) begin
        idle_left = skip_idle ? 0 : int'(stim[beat_next][775:772]);
        skip_idle = 1'b0;
        beat_loaded = 1'b1;
      end
      // Count the idle stretch before the first beat from the end of the init sweep
      if (start_idle_left > 0) begin
        if (seen_rec_ready === 1'b1)
          start_idle_left--;
        rec_valid = 1'b0;
        rec_lanes = '0;
        rec_data = '0;
      end else if (idle_left > 0) begin
        idle_left--;
        rec_valid = 1'b0;
        rec_lanes = '0;
        rec_data = '0;
      end else begin
        rec_valid = 1'b1;
        rec_lanes = stim[beat_next][771:768];
        rec_data = stim[beat_next][767:0];
      end
    end else begin
      rec_valid = 1'b0;
      rec_lanes = '0;
      rec_data = '0;
    end
    // Hold the first beat of each status answer, so that a later status request waits at
    // retire with the records behind it still in the lanes
    if (checking && hold_status > 0 && !hold_armed && !status_half && mark_valid === 1'b1 &&
        mark_status === 1'b1) begin
      hold_armed = 1'b1;
      hold_left = hold_status;
      $display("  cycle %0d: holding a status answer for %0d cycles", cycle, hold_status);
    end
    if (marks_hold_left > 0) begin
      marks_hold_left--;
      mark_ready = 1'b0;
    end else if (hold_left > 0) begin
      hold_left--;
      mark_ready = 1'b0;
    end else begin
      mark_ready = next_ready(0);
    end
    spill_ready = next_ready(1);

    // keep what the next rising edge will see
    seen_rec_valid   = rec_valid;
    seen_rec_ready   = rec_ready;
    seen_rec_lanes   = rec_lanes;
    seen_rec_data    = rec_data;
    seen_mark_valid  = mark_valid;
    seen_mark_ready  = mark_ready;
    seen_mark_lanes  = mark_lanes;
    seen_mark_status = mark_status;
    seen_mark_data   = mark_data;
    seen_spill_valid = spill_valid;
    seen_spill_ready = spill_ready;
    seen_spill_data  = spill_data;

    // watchdog
    if (quiet > QUIET_LIMIT)
      abort($sformatf("watchdog: no transfer for %0d cycles at cycle %0d", QUIET_LIMIT, cycle));
    if (cycle > max_cycles)
      abort($sformatf("watchdog: cycle limit %0d reached", max_cycles));
  end

  // End of run

  function automatic void report_missing();
    int shown = 0;
    foreach (want_mark[word])
      if (want_mark[word] != 0) begin
        shown++;
        if (shown <= 20)
          mismatch($sformatf("record %0d: expected %s, not seen; seen instead: %s", word[31:0],
                             describe_mark(word), seen_for(word[31:0])));
        else
          errors++;
      end
    foreach (want_spill[word])
      if (want_spill[word] != 0) begin
        shown++;
        if (shown <= 40)
          mismatch($sformatf("record %0d: expected %s, not seen; seen instead: %s", spill_index(word),
                             describe_spill(word), seen_for(spill_index(word))));
        else
          errors++;
      end
    foreach (accepted_count[index]) begin
      int unsigned gone = left_count.exists(index) ? left_count[index] : 0;
      if (gone != accepted_count[index]) begin
        shown++;
        if (shown <= 60)
          mismatch($sformatf("record %0d accepted %0d times, left %0d times", index,
                             accepted_count[index], gone));
        else
          errors++;
      end
    end
    if (shown > 60)
      $display("%0d missing outcomes in all", shown);
  endfunction

  function automatic void check_case_end();
    report_missing();
    if (end_answers_seen * 8 != num_status)
      mismatch($sformatf("%0d end-of-shard answers seen, %0d expected", end_answers_seen, num_status / 8));
    if (answers.size() != 0)
      mismatch($sformatf("%0d status requests without an answer", answers.size()));
    if (status_half)
      mismatch("status answer cut off after its first beat");
  endfunction

  function automatic void abort(string reason);
    $display("  marks left %0d, spills left %0d, beats accepted %0d of %0d", marks_left, spills_left,
             beats_accepted, beat_stop);
    report_missing();
    errors++;
    $error("%s: %s", case_name, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    $finish;
  endfunction

  // Test steps

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Tables are preset to all ones, which no case line holds, to detect a missing or short file
  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    counts = '{default: '1};
    $readmemh({folder, "count.hex"}, counts);
    if (counts[3] === '1 || $isunknown(counts[3]))
      abort({"case files missing or incomplete in ", folder});
    num_beats = int'(counts[0]);
    num_marks = int'(counts[1]);
    num_spills = int'(counts[2]);
    num_status = int'(counts[3]);
    if (num_beats > MAX_BEATS || num_marks > MAX_MARKS || num_spills > MAX_SPILLS || num_status > MAX_STATUS)
      abort($sformatf("case %s exceeds the tables: %0d beats, %0d marks, %0d spills, %0d status words",
                      name, num_beats, num_marks, num_spills, num_status));
    if (num_status % 8 != 0)
      abort($sformatf("case %s has %0d status words, not whole answers", name, num_status));

    if (num_beats > 0) begin
      stim[0] = '1;
      stim[num_beats - 1] = '1;
      $readmemh({folder, "stim.hex"}, stim, 0, num_beats - 1);
      if (stim[0] === '1 || stim[num_beats - 1] === '1)
        abort({"stim.hex missing or short in ", folder});
    end
    if (num_marks > 0) begin
      mark_want[0] = '1;
      mark_want[num_marks - 1] = '1;
      $readmemh({folder, "marks.hex"}, mark_want, 0, num_marks - 1);
      if (mark_want[0] === '1 || mark_want[num_marks - 1] === '1)
        abort({"marks.hex missing or short in ", folder});
    end
    if (num_spills > 0) begin
      spill_want[0] = '1;
      spill_want[num_spills - 1] = '1;
      $readmemh({folder, "spills.hex"}, spill_want, 0, num_spills - 1);
      if (spill_want[0] === '1 || spill_want[num_spills - 1] === '1)
        abort({"spills.hex missing or short in ", folder});
    end
    if (num_status > 0) begin
      status_want[0] = '1;
      status_want[num_status - 1] = '1;
      $readmemh({folder, "status.hex"}, status_want, 0, num_status - 1);
      if (status_want[0] === '1 || status_want[num_status - 1] === '1)
        abort({"status.hex missing or short in ", folder});
    end
    $display("case %s: %0d beats, %0d marks, %0d spill words, %0d end-of-shard answers", name,
             num_beats, num_marks, num_spills, num_status / 8);
  endtask

  // Offer beats from the first one, with no idle cycles before it
  task automatic start_beats(int stop);
    beat_next = 0;
    beat_loaded = 1'b0;
    skip_idle = 1'b1;
    start_idle_left = idle_start;
    beat_stop = stop;
    if (idle_start > 0)
      $display("  port kept idle for %0d cycles after the init sweep", idle_start);
  endtask

  task automatic wait_port_ready();
    int waited = 0;
    while (ready_edge < 0) begin
      tick();
      waited++;
      if (waited > INIT_CYCLES + READY_SLACK + 8)
        abort($sformatf("rec_ready did not rise within %0d cycles after reset", waited));
    end
    $display("  rec_ready rose at cycle %0d, %0d cycles after reset ended", ready_edge, waited);
  endtask

  // Release from a reset that the caller began, then rearm the case
  task automatic end_reset(int length);
    #(length * period_ns);
    if (!guard)
      mismatch("reset guard not reached after the reset");
    rst_n = 1'b1;
    clear_port_counters();
    arm_case();
    checking = 1'b1;
    start_beats(num_beats);
  endtask

  task automatic begin_reset(real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    checking = 1'b0;
    beat_stop = 0;
  endtask

  task automatic power_on_reset(int edges = RESET_CYCLES + 2);
    rst_n = 1'b0;
    checking = 1'b0;
    beat_stop = 0;
    repeat (edges) @(posedge clk);
    #(0.3 * period_ns);
    end_reset(0);
  endtask

  task automatic wait_case_done();
    int waited = 0;
    while (beats_accepted < num_beats)
      tick();
    while (end_answers_seen * 8 < num_status)
      tick();
    while ((marks_left > 0 || spills_left > 0) && waited < 4000) begin
      tick();
      waited++;
    end
    repeat (64) tick();
  endtask

  // Group port load

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Report the share of cycles in which each group macro and anchor list is enabled
  // while records flow, from the first record beat to the last
  function automatic void report_group_ports();
    string kinds [2] = '{"u_groups", "u_list"};
    real   busiest [2] = '{0.0, 0.0};
    real   span = real'(last_record_edge - first_record_edge + 1);
    int    found = 0;
    for (int pipeline = 0; pipeline < 8; pipeline++) begin
      real reads [2];
      real writes [2];
      foreach (macro_access::names[port]) begin
        string name = macro_access::names[port];
        if (!has_text(name, $sformatf("g_group_bank[%0d]", pipeline)))
          continue;
        for (int kind = 0; kind < 2; kind++) begin
          if (!has_text(name, kinds[kind]))
            continue;
          reads[kind] = real'(flow_reads_last[port] - flow_reads_first[port]) / span;
          writes[kind] = real'(flow_writes_last[port] - flow_writes_first[port]) / span;
          if (reads[kind] + writes[kind] > busiest[kind])
            busiest[kind] = reads[kind] + writes[kind];
          found++;
        end
      end
      if (found == 2 * (pipeline + 1))
        $display("  group pipeline %0d: group macro busy %0.3f (reads %0.3f, writes %0.3f), anchor list busy %0.3f (reads %0.3f, writes %0.3f)",
                 pipeline, reads[0] + writes[0], reads[0], writes[0], reads[1] + writes[1], reads[1],
                 writes[1]);
    end
    if (found != 16) begin
      mismatch($sformatf("group port load: %0d of the 16 group macros and anchor lists found by name", found));
      return;
    end
    $display("FIGURE group_macro_busy_max %0.3f", busiest[0]);
    $display("FIGURE anchor_list_busy_max %0.3f", busiest[1]);
  endfunction

  // Case runs: workload, backpressure and the model's cases

  task automatic run_case();
    load_case(case_name);
    if (max_cycles == 0)
      max_cycles = 40000 + 60 * num_beats * (ready_mode == READY_STALLS ? 4 : 1);
    power_on_reset();
    wait_port_ready();
    wait_case_done();
    check_case_end();
    if (test_name == "workload" && records_timed > 0) begin
      $display("  rate timed after beat %0d of %0d: %0d records in %0d cycles", warmup_beats, num_beats,
               records_timed, last_record_edge - first_record_edge + 1);
      $display("FIGURE records_per_cycle %0.3f",
               real'(records_timed) / real'(last_record_edge - first_record_edge + 1));
      report_group_ports();
    end
  endtask

  // Pending round trip to every bank

  int beats_built = 0;

  // Queue one beat for the driver without waiting for it
  task automatic queue_beat(logic [3:0] lanes, logic [767:0] data);
    stim[beats_built] = '0;
    stim[beats_built][771:768] = lanes;
    stim[beats_built][767:0] = data;
    beats_built++;
    num_beats = beats_built;
    beat_stop = beats_built;
  endtask

  task automatic queue_end_of_shard();
    logic [767:0] data = '0;
    data[1:0] = 2'd3;
    queue_beat(4'b0001, data);
  endtask

  task automatic send_record(int lane, logic [191:0] descriptor);
    stim[beats_built] = '0;
    stim[beats_built][771:768] = 4'(1 << lane);
    stim[beats_built][192*lane +: 192] = descriptor;
    beats_built++;
    num_beats = beats_built;
    beat_stop = beats_built;
    while (beats_accepted < beats_built)
      tick();
  endtask

  task automatic wait_spill_of(logic [31:0] index);
    int waited = 0;
    while (!spill_cycle.exists(index)) begin
      tick();
      waited++;
      if (waited > 500)
        abort($sformatf("no spill word for record %0d after %0d cycles", index, waited));
    end
  endtask

  // Requests that meet at one pending bank. Several spill words in a row leave the
  // spill port at their own pace, so each measurement lets one record spill (a collision)
  // and parks the others in sets of their own.
  int           meet_collisions = 0;
  int           meet_parked = 0;
  int           meet_marks = 0;
  int           meet_set = 0;
  logic [31:0]  meet_index = 32'd1000;
  logic [31:0]  meet_position = 32'd1130;

  // Take a set of a bank that no other part of the run uses: measured records count up
  // from set 0, guard records down from set 255 in macro 1
  int meet_up [8] = '{default: 0};
  int meet_down [8] = '{default: 255};

  function automatic bit rtt_set(int set);
    return set inside {11, 48, 85, 122, 159, 196, 233, 14, 51, 88, 125, 162, 199, 236, 17, 54};
  endfunction

  function automatic int meet_next_set(int bank);
    while (rtt_set(meet_up[bank]))
      meet_up[bank]++;
    meet_up[bank]++;
    return meet_up[bank] - 1;
  endfunction

  function automatic int meet_guard_set(int bank);
    while (rtt_set(meet_down[bank]))
      meet_down[bank]--;
    meet_down[bank]--;
    if (meet_down[bank] < meet_up[bank])
      mismatch($sformatf("bank %0d: the meet sets run out", bank));
    return meet_down[bank] + 1;
  endfunction

  function automatic logic [191:0] meet_record(int bank, int macro, int set, int tag);
    logic [191:0] word;
    word = record_descriptor(meet_index, meet_position + meet_index % 8, -int'(meet_index % 8),
                             1'b1, meet_position + meet_index % 8 + 600, 1'b0,
                             1'b1, 16'(meet_index * 16'h9E37),
                             {36'(tag), 1'(macro), 3'(bank), 8'(set)});
    meet_index++;
    return word;
  endfunction

  // A first mate that a later record completes. Each takes its own position 8 above the
  // others, so that its pair has a key of its own.
  function automatic logic [191:0] meet_pair_first(int bank, int macro, int set, int tag);
    logic [191:0] word;
    word = meet_record(bank, macro, set, tag);
    word[49:18] = meet_position + 8;
    word[81:50] = meet_position + 8 + 600;
    word[191:178] = -14'sd8;
    meet_position++;
    return word;
  endfunction

  // Keep every lane busy with requests to the other banks for two beats before a measured
  // run, so that no sweeper visit reaches the measured bank just before it. The guards are
  // built before the measured records, which must not sort below them.
  logic [767:0] guard_data [2];

  function automatic void build_guards(int bank);
    for (int beat = 0; beat < 2; beat++) begin
      guard_data[beat] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int other;
        logic [191:0] word;
        other = (bank + 1 + lane) % 8;
        word = meet_record(other, 1, meet_guard_set(other), 12'h700 + lane);
        expect_spill(parked_spill(word, REASON_DRAIN));
        meet_parked++;
        guard_data[beat][192*lane +: 192] = word;
      end
    end
  endfunction

  task automatic queue_guards(int bank);
    for (int beat = 0; beat < 2; beat++)
      queue_beat(4'b1111, guard_data[beat]);
  endtask

  // Offer `count` records in back-to-back beats of four, with record `measured` colliding
  // and the rest parking, and compare its completion edge with the interface. macro_of
  // gives each record's macro as a bit mask.
  task automatic meet_measure(string name, int bank, int count, logic [7:0] macro_of,
                              int measured, int want, longint lane_latency [0:3]);
    logic [191:0] words [8];
    logic [191:0] occupant;
    int           sets [8];
    int           edge_seen;
    longint       start;
    logic [31:0]  index;

    for (int slot = 0; slot < count; slot++)
      sets[slot] = meet_next_set(bank);

    // park the occupant that the measured record collides with
    occupant = meet_record(bank, macro_of[measured], sets[measured], 12'h300);
    expect_spill(parked_spill(occupant, REASON_DRAIN));
    meet_parked++;
    send_record(measured % 4, occupant);
    repeat (40) tick();

    build_guards(bank);
    for (int slot = 0; slot < count; slot++) begin
      words[slot] = meet_record(bank, macro_of[slot], sets[slot], 12'h400 + slot);
      if (slot == measured) begin
        expect_spill(record_spill(words[slot], REASON_COLLISION));
        meet_collisions++;
      end else begin
        expect_spill(parked_spill(words[slot], REASON_DRAIN));
        meet_parked++;
      end
    end
    queue_guards(bank);
    for (int beat = 0; beat < count / 4; beat++) begin
      logic [767:0] data = '0;
      for (int lane = 0; lane < 4; lane++)
        data[192*lane +: 192] = words[4 * beat + lane];
      queue_beat(4'b1111, data);
    end
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[words[0][129:98]];
    if (count > 4 && accept_cycle[words[4][129:98]] != start + 1)
      mismatch($sformatf("meet %s, bank %0d: second beat taken %0d cycles after the first", name,
                         bank, accept_cycle[words[4][129:98]] - start));
    index = words[measured][129:98];
    wait_spill_of(index);
    edge_seen = int'(spill_cycle[index] - start - lane_latency[measured % 4]) + 1;
    $display("  bank %0d, %s: record %0d completes at edge %0d", bank, name, measured, edge_seen);
    if (edge_seen != want)
      mismatch($sformatf("meet %s, bank %0d: record %0d completes at edge %0d, specified %0d",
                         name, bank, measured, edge_seen, want));
    repeat (20) tick();
  endtask

  // Back-to-back requests to one set: mates park and are completed in turn, and the last
  // record collides with the mate parked just before it
  task automatic meet_one_set(int bank, int macro, int count, longint lane_latency [0:3]);
    logic [191:0] words [8];
    logic [191:0] first;
    logic [31:0]  position;
    int           set = meet_next_set(bank);
    int           edge_seen;
    longint       start;
    logic [31:0]  index;

    build_guards(bank);
    for (int slot = 0; slot < count; slot++) begin
      if (slot % 2 == 0 || slot == count - 1) begin
        if (slot >= count - 2)
          words[slot] = meet_record(bank, macro, set, 12'h500 + slot);
        else
          words[slot] = meet_pair_first(bank, macro, set, 12'h500 + slot);
      end else begin
        first = words[slot - 1];
        position = first[49:18] + 300;
        words[slot] = record_descriptor(meet_index, position, int'(meet_position) - int'(position),
                                        1'b1, first[49:18], 1'b1, 1'b0, 16'd77, first[177:130]);
        meet_index++;
            expect_mark({1'b0, first[129:98]});
        expect_mark({1'b0, words[slot][129:98]});
        meet_marks += 2;
      end
    end
    expect_spill(parked_spill(words[count - 2], REASON_DRAIN));
    meet_parked++;
    expect_spill(record_spill(words[count - 1], REASON_COLLISION));
    meet_collisions++;

    queue_guards(bank);
    for (int beat = 0; beat < count / 4; beat++) begin
      logic [767:0] data = '0;
      for (int lane = 0; lane < 4; lane++)
        data[192*lane +: 192] = words[4 * beat + lane];
      queue_beat(4'b1111, data);
    end
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[words[0][129:98]];
    index = words[count - 1][129:98];
    wait_spill_of(index);
    edge_seen = int'(spill_cycle[index] - start - lane_latency[(count - 1) % 4]) + 1;
    $display("  bank %0d, %0d to one set: record %0d completes at edge %0d", bank, count, count - 1,
             edge_seen);
    if (edge_seen != count + 8)
      mismatch($sformatf("meet one set, bank %0d: record %0d completes at edge %0d, specified %0d",
                         bank, count - 1, edge_seen, count + 8));
    repeat (20) tick();
  endtask

  // A run to one set, then distinct sets of the same macro in the next beat. The run's
  // second record and the second of the distinct sets collide, the rest park or complete.
  task automatic meet_run_then_sets(int bank, int macro, longint lane_latency [0:3]);
    logic [191:0] words [8];
    logic [191:0] occupant;
    logic [31:0]  position;
    int           set = meet_next_set(bank);
    int           sets [4];
    int           edges [2];
    int           measured [2] = '{1, 5};
    longint       start;
    logic [31:0]  index;

    for (int k = 0; k < 4; k++)
      sets[k] = meet_next_set(bank);
    occupant = meet_record(bank, macro, sets[1], 12'h600);
    expect_spill(parked_spill(occupant, REASON_DRAIN));
    meet_parked++;
    send_record(1, occupant);
    repeat (40) tick();

    build_guards(bank);
    words[0] = meet_pair_first(bank, macro, set, 12'h610);
    words[1] = meet_record(bank, macro, set, 12'h611);
    position = words[0][49:18] + 300;
    words[2] = record_descriptor(meet_index, position, int'(meet_position) - int'(position), 1'b1,
                                 words[0][49:18], 1'b1, 1'b0, 16'd91, words[0][177:130]);
    meet_index++;
    words[3] = meet_record(bank, macro, set, 12'h613);
    for (int k = 0; k < 4; k++)
      words[4 + k] = meet_record(bank, macro, sets[k], 12'h620 + k);
    expect_mark({1'b0, words[0][129:98]});
    expect_mark({1'b0, words[2][129:98]});
    meet_marks += 2;
    expect_spill(record_spill(words[1], REASON_COLLISION));
    expect_spill(record_spill(words[5], REASON_COLLISION));
    meet_collisions += 2;
    foreach (words[slot])
      if (slot == 3 || slot == 4 || slot >= 6) begin
        expect_spill(parked_spill(words[slot], REASON_DRAIN));
        meet_parked++;
      end

    queue_guards(bank);
    for (int beat = 0; beat < 2; beat++) begin
      logic [767:0] data = '0;
      for (int lane = 0; lane < 4; lane++)
        data[192*lane +: 192] = words[4 * beat + lane];
      queue_beat(4'b1111, data);
    end
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[words[0][129:98]];
    if (accept_cycle[words[4][129:98]] != start + 1)
      mismatch($sformatf("meet run then sets, bank %0d: second beat taken %0d cycles after the first",
                         bank, accept_cycle[words[4][129:98]] - start));
    for (int k = 0; k < 2; k++) begin
      index = words[measured[k]][129:98];
      wait_spill_of(index);
      edges[k] = int'(spill_cycle[index] - start - lane_latency[measured[k] % 4]) + 1;
    end
    $display("  bank %0d, run to one set then distinct sets of macro %0d: records 1 and 5 complete at edges %0d and %0d",
             bank, macro, edges[0], edges[1]);
    if (edges[0] != 10 || edges[1] != 14)
      mismatch($sformatf("meet run then sets, bank %0d macro %0d: records 1 and 5 complete at edges %0d and %0d, specified 10 and 14",
                         bank, macro, edges[0], edges[1]));
    repeat (20) tick();
  endtask

  task automatic run_meets(longint lane_latency [0:3]);
    for (int bank = 0; bank < 8; bank++) begin
      meet_measure("four of one beat, macros alternating", bank, 4, 8'b1010, 3, 12, lane_latency);
      meet_measure("four of one beat, three to one macro", bank, 4, 8'b1000, 2, 11, lane_latency);
      meet_measure("four of one beat, three to one macro", bank, 4, 8'b0000, 3, 13, lane_latency);
      meet_measure("two beats to one macro", bank, 8, 8'h00, 4, 15, lane_latency);
      meet_measure("two beats to one macro", bank, 8, 8'hFF, 7, 21, lane_latency);
      meet_measure("two beats, macros alternating", bank, 8, 8'hAA, 7, 16, lane_latency);
      meet_measure("two beats, macros alternating", bank, 8, 8'h55, 5, 14, lane_latency);
      for (int macro = 0; macro < 2; macro++) begin
        meet_one_set(bank, macro, 4, lane_latency);
        meet_one_set(bank, macro, 8, lane_latency);
        meet_run_then_sets(bank, macro, lane_latency);
      end
    end
  endtask

  // Group side bounds
  localparam int CLOSE_AFTER_STREAM_MAX = 120;
  localparam int SWEEP_CLOSE_MAX = 400;
  localparam int WALK_CLOSE_MAX = 250;

  int bound_marks = 0;
  int bound_duplicates = 0;

  function automatic logic [191:0] fragment_at(logic [31:0] index, logic [31:0] position, int offset);
    return record_descriptor(index, position, offset, 1'b0, 0, 1'b1, 1'b0, 16'd30, 48'(index));
  endfunction

  task automatic wait_mark_of(logic [31:0] index, int limit, string what);
    int waited = 0;
    while (!mark_cycle.exists(index) && waited < limit) begin
      tick();
      waited++;
    end
    if (!mark_cycle.exists(index))
      mismatch($sformatf("%s: no mark for record %0d within %0d cycles", what, index, limit));
  endtask

  task automatic run_group_bounds();
    logic [31:0] base = (meet_position + 32'd4096) & ~32'd1023;
    logic [31:0] index = 32'd3000;
    logic [31:0] winners [$];
    logic [31:0] lone;
    logic [31:0] neighbours [$];
    logic [191:0] word;
    logic [191:0] far;
    longint start;
    longint latest;
    longint first_far;

    // open single fragments in every pipeline, one of them in pipeline 4
    for (int k = 0; k < 16; k++) begin
      word = fragment_at(index, base - 900 + 53 * k, 0);
      word[16] = 1'(k % 2);
      if (k == 0) begin
        word[49:18] = base - 900;
        word[16] = 1'b1;
        lone = index;
      end
      expect_mark({1'b0, index});
      bound_marks++;
      winners.push_back(index);
      index++;
      send_record(k % 4, word);
    end
    repeat (20) tick();

    // keep pipeline 4 busy while the sweeper passes its lone group
    for (int beat = 0; beat < 100; beat++) begin
      logic [767:0] data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        word = fragment_at(index, base + 4, 8);
        if (index == 32'd3016) begin
          expect_mark({1'b0, index});
          winners.push_back(index);
        end else begin
          expect_mark({1'b1, index});
          bound_duplicates++;
        end
        bound_marks++;
        data[192*lane +: 192] = word;
        index++;
      end
      queue_beat(4'b1111, data);
    end
    while (beats_accepted < beats_built)
      tick();
    start = cycle;

    // a group that the sweeper passed while its pipeline was busy closes once it is free
    wait_mark_of(lone, CLOSE_AFTER_STREAM_MAX, "close after the stream");
    if (mark_cycle.exists(lone)) begin
      $display("  lone group of pipeline 4 closed %0d cycles after the stream", mark_cycle[lone] - start);
      $display("FIGURE close_after_stream_cycles %0d", mark_cycle[lone] - start);
    end
    repeat (40) tick();

    // open groups in four neighbouring sets of one block of pipeline 4, which the sweeper
    // walks into after the first spill below
    begin
      logic [767:0] data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        word = fragment_at(index, base + 832 + 4 * lane, 0);
        expect_mark({1'b0, index});
        bound_marks++;
        neighbours.push_back(index);
        winners.push_back(index);
        data[192*lane +: 192] = word;
        index++;
      end
      queue_beat(4'b1111, data);
      while (beats_accepted < beats_built)
        tick();
    end
    repeat (40) tick();

    // WINDOW spills raise the stream position alone, so R follows it. The first passes every
    // open group by W, and the second moves R - W on by 31 blocks of eight sets, so that
    // every sweeper walks all its other blocks once its groups are stale.
    far = record_descriptor(index, base + 4096, -400, 1'b0, 0, 1'b0, 1'b0, 16'd7, 48'h0);
    expect_spill(record_spill(far, REASON_WINDOW));
    send_record(0, far);
    first_far = accept_cycle[index];
    index++;
    foreach (neighbours[k])
      wait_mark_of(neighbours[k], WALK_CLOSE_MAX - int'(cycle - first_far), "sweeper walk");
    if (mark_cycle.exists(neighbours[3]))
      $display("FIGURE walk_close_cycles %0d", mark_cycle[neighbours[3]] - first_far);
    while (cycle - first_far < 400)
      tick();
    far = record_descriptor(index, base + 4096 + 992, -400, 1'b0, 0, 1'b0, 1'b0, 16'd7, 48'h0);
    expect_spill(record_spill(far, REASON_WINDOW));
    send_record(0, far);
    start = accept_cycle[index];
    latest = first_far;
    foreach (winners[k]) begin
      wait_mark_of(winners[k], SWEEP_CLOSE_MAX - int'(cycle - start), "sweep after the stream");
      if (mark_cycle.exists(winners[k]) && mark_cycle[winners[k]] > latest)
        latest = mark_cycle[winners[k]];
    end
    $display("  every open group closed %0d cycles after the first spill, %0d after the second",
             latest - first_far, latest - start);
    $display("FIGURE sweep_close_cycles %0d", latest - first_far);
    repeat (20) tick();
  endtask

  // Marks that a group operation decides, in every pipeline of an idle block. Each pipeline
  // opens a fragment group, and a second fragment of lower quality at the same key is marked
  // duplicate at once, one pipeline after another in order, so that each mark follows one
  // from the pipeline before it at the merger.
  localparam int GROUP_MARK_EDGES = 10;

  int latency_marks = 0;
  int latency_duplicates = 0;

  task automatic run_group_latency();
    logic [31:0]  base = ((meet_position + 32'd4096) & ~32'd1023) + 32'd8192;
    logic [31:0]  index = 32'd4000;
    logic [31:0]  keys [8];
    logic [191:0] word;
    int           latency;
    int           worst = 0;

    // open one group in every pipeline
    for (int pipeline = 0; pipeline < 8; pipeline++) begin
      keys[pipeline] = base + 16 * pipeline + pipeline % 4;
      word = record_descriptor(index + pipeline, keys[pipeline], 0, 1'b0, 0, 1'(pipeline / 4),
                               1'b0, 16'd40, 48'(index + pipeline));
      expect_mark({1'b0, index + 32'(pipeline)});
      send_record(pipeline % 4, word);
    end
    latency_marks += 8;
    repeat (40) tick();

    // lose one fragment at each key
    for (int pipeline = 0; pipeline < 8; pipeline++) begin
      logic [31:0] loser = index + 8 + pipeline;
      int offset = int'(keys[7] - keys[pipeline]) + pipeline;
      word = record_descriptor(loser, keys[pipeline], offset, 1'b0, 0, 1'(pipeline / 4), 1'b0,
                               16'd20, 48'(loser));
      expect_mark({1'b1, loser});
      send_record((pipeline + 1) % 4, word);
      wait_mark_of(loser, 60, $sformatf("group mark of pipeline %0d", pipeline));
      if (mark_cycle.exists(loser)) begin
        latency = int'(mark_cycle[loser] - accept_cycle[loser]);
        $display("  pipeline %0d: duplicate mark %0d cycles after acceptance", pipeline, latency);
        if (latency != GROUP_MARK_EDGES)
          mismatch($sformatf("pipeline %0d: duplicate mark %0d cycles after acceptance, specified %0d",
                             pipeline, latency, GROUP_MARK_EDGES));
        if (latency > worst)
          worst = latency;
      end
      repeat (30) tick();
    end
    latency_marks += 8;
    latency_duplicates += 8;
    $display("FIGURE group_mark_max_cycles %0d", worst);
  endtask

  task automatic run_rtt();
    longint lane_latency [0:3];
    longint lane_latency_end [0:3];
    int rtt [0:BANKS-1];
    int rtt_min = 1 << 30;
    int rtt_max = 0;
    logic [191:0] descriptor;
    logic [191:0] mate;

    num_beats = 0;
    num_marks = 0;
    num_spills = 0;
    num_status = 8;
    beats_built = 0;
    if (max_cycles == 0)
      max_cycles = 30000;
    power_on_reset();
    beat_stop = 0;
    wait_port_ready();

    // lane spills in an idle block
    for (int lane = 0; lane < 4; lane++) begin
      descriptor = record_descriptor(1 + lane, 1300, -400, 1'b0, 0, 1'b0, 1'b0, 16'd5, 48'h0);
      expect_spill(record_spill(descriptor, REASON_WINDOW));
      send_record(lane, descriptor);
      wait_spill_of(1 + lane);
      lane_latency[lane] = spill_cycle[1 + lane] - accept_cycle[1 + lane];
      $display("  lane %0d: window spill %0d cycles after acceptance", lane, lane_latency[lane]);
      repeat (30) tick();
    end

    // park a mate in each bank, then collide with it
    for (int bank = 0; bank < BANKS; bank++) begin
      int lane = bank % 4;
      logic [7:0] set = 8'((37 * bank + 11) % 256);
      mate = record_descriptor(100 + bank, 1000 + 8 * bank, 0, 1'b1, 1900, 1'b0, 1'b1,
                               16'(20 + bank), {36'(12'h100 + bank), 4'(bank), set});
      expect_spill(parked_spill(mate, REASON_DRAIN));
      send_record(lane, mate);
      repeat (40) tick();

      descriptor = record_descriptor(200 + bank, 1001 + 8 * bank, 0, 1'b1, 1900, 1'b0, 1'b1,
                                     16'(40 + bank), {36'(12'h200 + bank), 4'(bank), set});
      expect_spill(record_spill(descriptor, REASON_COLLISION));
      send_record(lane, descriptor);
      wait_spill_of(200 + bank);
      rtt[bank] = int'(spill_cycle[200 + bank] - accept_cycle[200 + bank] - lane_latency[lane]) + 1;
      $display("  bank %0d: collision spill %0d cycles after acceptance, round trip %0d",
               bank, spill_cycle[200 + bank] - accept_cycle[200 + bank], rtt[bank]);
      if (rtt[bank] < rtt_min)
        rtt_min = rtt[bank];
      if (rtt[bank] > rtt_max)
        rtt_max = rtt[bank];
      repeat (30) tick();
    end

    // requests that meet at each bank
    run_meets(lane_latency);

    // lane spills again, to see that the reference held
    for (int lane = 0; lane < 4; lane++) begin
      descriptor = record_descriptor(5 + lane, meet_position + 400, -400, 1'b0, 0, 1'b0, 1'b0,
                                     16'd6, 48'h0);
      expect_spill(record_spill(descriptor, REASON_WINDOW));
      send_record(lane, descriptor);
      wait_spill_of(5 + lane);
      lane_latency_end[lane] = spill_cycle[5 + lane] - accept_cycle[5 + lane];
      if (lane_latency_end[lane] != lane_latency[lane])
        mismatch($sformatf("lane %0d window spill took %0d cycles, earlier %0d", lane,
                           lane_latency_end[lane], lane_latency[lane]));
      repeat (30) tick();
    end

    // group side bounds
    run_group_bounds();

    // marks decided by group operations
    run_group_latency();

    // drain: every mate leaves, then the answer
    status_want[0] = {1'b1, 32'(records_total)};
    status_want[1] = {1'b1, 32'(meet_marks + bound_marks + latency_marks)};
    status_want[2] = {1'b1, 32'(bound_duplicates + latency_duplicates)};
    status_want[3] = {1'b1, 32'(42 + meet_collisions + meet_parked)};
    status_want[4] = {1'b1, 32'(26 + meet_collisions)};
    status_want[5] = {1'b1, 32'(16 + meet_parked)};
    status_want[6] = {1'b1, 32'd0};
    status_want[7] = {1'b1, 32'(16 + meet_collisions)};
    stim[beats_built] = '0;
    stim[beats_built][771:768] = 4'b0001;
    stim[beats_built][1:0] = 2'd3;
    beats_built++;
    num_beats = beats_built;
    beat_stop = beats_built;
    wait_case_done();
    check_case_end();

    for (int bank = 0; bank < BANKS; bank++)
      if (rtt[bank] != PENDING_RTT)
        mismatch($sformatf("bank %0d: pending round trip %0d cycles, specified %0d", bank, rtt[bank],
                           PENDING_RTT));
    $display("FIGURE pending_rtt_max_cycles %0d", rtt_max);
    $display("FIGURE pending_rtt_min_cycles %0d", rtt_min);
  endtask

  // Sweeper closes after the stream stops

  localparam int LAP_CLOSE_MAX = 640;

  int sweeper_records = 0;
  int sweeper_marks = 0;
  int sweeper_duplicates = 0;
  int sweeper_spills = 0;

  // End the shard, with the answer's counters taken from all that the run has sent
  task automatic end_sweeper_shard();
    int slot = end_answers_seen * 8;
    status_want[slot + 0] = {1'b1, 32'(sweeper_records)};
    status_want[slot + 1] = {1'b1, 32'(sweeper_marks)};
    status_want[slot + 2] = {1'b1, 32'(sweeper_duplicates)};
    status_want[slot + 3] = {1'b1, 32'(sweeper_spills)};
    status_want[slot + 4] = {1'b1, 32'(sweeper_spills)};
    status_want[slot + 5] = {1'b1, 32'd0};
    status_want[slot + 6] = {1'b1, 32'd0};
    status_want[slot + 7] = {1'b1, 32'd0};
    queue_end_of_shard();
    while (end_answers_seen * 8 <= slot)
      tick();
  endtask

  // Wait up to limit cycles after start for the marks of the given groups, and name each
  // group whose mark has not left by then
  task automatic wait_group_marks(input logic [31:0] records [$], input logic [31:0] positions [$],
                                  input longint start, input int limit, input string what,
                                  output int closed, output longint latest);
    bit missing = 1'b1;
    while (missing && cycle - start < limit) begin
      tick();
      missing = 1'b0;
      foreach (records[k])
        if (!mark_cycle.exists(records[k]))
          missing = 1'b1;
    end
    closed = 0;
    latest = start;
    foreach (records[k]) begin
      if (!mark_cycle.exists(records[k])) begin
        mismatch($sformatf("%s: no mark for record %0d (position %0d) within %0d cycles of the last beat",
                           what, records[k], positions[k], limit));
      end else begin
        closed++;
        if (mark_cycle[records[k]] > latest)
          latest = mark_cycle[records[k]];
      end
    end
  endtask

  // One fragment group in each of the 32 blocks of pipeline 0, then a WINDOW spill that
  // moves R - W past all of them and more than a ring of blocks beyond the sweeper
  task automatic run_lap_close();
    logic [31:0]  index = 32'd1;
    logic [31:0]  groups [$];
    logic [31:0]  positions [$];
    logic [191:0] word;
    longint       start;
    longint       latest;
    int           closed;

    // open a group in every block
    for (int k = 0; k < 32; k++) begin
      word = fragment_at(index, 32'd1_000_000 + 32'(32 * k), 0);
      word[16] = 1'b0;
      expect_mark({1'b0, index});
      groups.push_back(index);
      positions.push_back(word[49:18]);
      queue_beat(4'b0001, {576'b0, word});
      index++;
    end

    // raise the stream position without a group operation
    word = fragment_at(index, 32'd1_002_207, 385);
    word[16] = 1'b0;
    expect_spill(record_spill(word, REASON_WINDOW));
    queue_beat(4'b0001, {576'b0, word});
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[index];
    $display("  lapped sweeper: 33 beats taken over %0d cycles", start - accept_cycle[groups[0]] + 1);
    sweeper_records += 33;
    sweeper_marks += 32;
    sweeper_spills += 1;

    // every group closes once the sweeper has walked round to the frontier
    wait_group_marks(groups, positions, start, LAP_CLOSE_MAX, "lapped sweeper", closed, latest);
    $display("  lapped sweeper: %0d of 32 groups closed within %0d cycles of the last beat", closed,
             LAP_CLOSE_MAX);
    if (closed == 32)
      $display("FIGURE lap_close_cycles %0d", latest - start);
  endtask

  // Groups in the first and the last set of block 2 of pipeline 4 go stale while the stream
  // of the first close bound fills that pipeline, so the close of the last set finds the
  // close register still busy with the first
  task automatic run_block_end_close();
    logic [31:0]  base = 32'd409_600;
    logic [31:0]  index = 32'd101;
    logic [31:0]  ends [$];
    logic [31:0]  positions [$];
    logic [191:0] word;
    logic [767:0] data = '0;
    longint       start;
    longint       latest;
    int           closed;

    // open sets 16 and 23, both from s = B + 64
    for (int lane = 0; lane < 2; lane++) begin
      word = fragment_at(index, base + (lane == 0 ? 32'd64 : 32'd92), lane == 0 ? 0 : -28);
      expect_mark({1'b0, index});
      ends.push_back(index);
      positions.push_back(word[49:18]);
      data[192*lane +: 192] = word;
      index++;
    end
    queue_beat(4'b0011, data);

    // 400 fragments of key B + 456, with sort positions rising evenly from B + 72 to B + 840
    for (int beat = 0; beat < 100; beat++) begin
      data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int record = 4 * beat + lane;
        word = fragment_at(index, base + 32'd456, 72 + 768 * record / 399 - 456);
        expect_mark({record != 0, index});
        data[192*lane +: 192] = word;
        index++;
      end
      queue_beat(4'b1111, data);
    end
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[index - 1];
    $display("  block end: 101 beats taken over %0d cycles", start - accept_cycle[ends[0]] + 1);
    sweeper_records += 402;
    sweeper_marks += 402;
    sweeper_duplicates += 399;

    // both groups close within the first close bound
    wait_group_marks(ends, positions, start, CLOSE_AFTER_STREAM_MAX, "set refused at the end of a block",
                     closed, latest);
    foreach (ends[k])
      if (mark_cycle.exists(ends[k]))
        $display("  block end: group at position %0d closed %0d cycles after the stream", positions[k],
                 mark_cycle[ends[k]] - start);
    if (closed == 2)
      $display("FIGURE block_end_close_cycles %0d", latest - start);
  endtask

  // Groups in all eight sets of the block that R - W has reached, in every pipeline, which
  // the idle sweepers read again and again, then a WINDOW spill that moves R - W one block on.
  // A sweeper that leaves the block as soon as R - W moves misses the sets that it read
  // earlier in that pass.
  localparam int FRONTIER_SETTLE = 720;

  task automatic run_frontier_close(input int trial, input int delay, output longint close_time);
    logic [31:0]  base = 32'd1_500_000;
    logic [31:0]  index = 32'd20_000 * 32'(trial + 1);
    logic [31:0]  groups [$];
    logic [31:0]  positions [$];
    logic [191:0] word;
    logic [767:0] data;
    longint       start;
    longint       latest;
    int           closed;
    string        what = $sformatf("frontier block, trial %0d", trial + 1);

    // open sets 0 to 7 of the block at B in every pipeline, all at s = B + 384
    for (int set = 0; set < 8; set++) begin
      for (int strand = 0; strand < 2; strand++) begin
        data = '0;
        for (int lane = 0; lane < 4; lane++) begin
          word = fragment_at(index, base + 32'(4 * set + lane), 384 - 4 * set - lane);
          word[16] = 1'(strand);
          expect_mark({1'b0, index});
          groups.push_back(index);
          positions.push_back(word[49:18]);
          data[192*lane +: 192] = word;
          index++;
        end
        queue_beat(4'b1111, data);
      end
    end
    while (beats_accepted < beats_built)
      tick();

    // Wait for every sweeper to reach block B. A lapped sweeper walks at most 63 blocks of
    // nine cycles, and the list writes of the opens add a few more.
    repeat (FRONTIER_SETTLE + delay)
      tick();

    // check that no group closed while R - W stood at B
    foreach (groups[k])
      if (mark_cycle.exists(groups[k]))
        mismatch($sformatf("%s: record %0d (position %0d) left before R - W passed it", what, groups[k],
                           positions[k]));

    // move R - W to B + 32 without a group operation
    word = fragment_at(index, base + 32'd31, 385);
    expect_spill(record_spill(word, REASON_WINDOW));
    queue_beat(4'b0001, {576'b0, word});
    while (beats_accepted < beats_built)
      tick();
    start = accept_cycle[index];
    sweeper_records += 65;
    sweeper_marks += 64;
    sweeper_spills += 1;

    // wait for every mark, within the bound after the input stops
    wait_group_marks(groups, positions, start, LAP_CLOSE_MAX, what, closed, latest);
    $display("  %s (spill delayed by %0d cycles): %0d of 64 groups closed within %0d cycles of the spill, the last after %0d",
             what, delay, closed, LAP_CLOSE_MAX, latest - start);
    close_time = closed == 64 ? latest - start : -1;
  endtask

  // A sweeper that has reached R - W reads that block again and again, so a group that goes
  // stale while R - W moves on inside the block closes within a few passes. Each step opens
  // set 0 of the next block in every pipeline with R - W at the group, then moves R - W 16
  // positions on inside that block. A sweeper that walks on instead of stopping comes back
  // only after a ring, and the steps, 8 blocks apart in time, cannot all meet it.
  localparam int STEP_CLOSE_MAX = 60;
  localparam int STEP_SETTLE = 103;

  task automatic run_frontier_steps(output longint step_close);
    logic [31:0]  base = 32'd1_600_000;
    logic [31:0]  index = 32'd90_000;
    logic [31:0]  groups [$];
    logic [31:0]  positions [$];
    logic [191:0] word;
    logic [767:0] data;
    longint       start;
    longint       latest;
    int           closed;

    step_close = 0;
    for (int step = 0; step < 8; step++) begin
      logic [31:0] at = base + 32'(32 * step);
      string       what = $sformatf("frontier step %0d", step + 1);

      // open set 0 of the block at AT in every pipeline, all at s = AT + 384
      groups.delete();
      positions.delete();
      for (int strand = 0; strand < 2; strand++) begin
        data = '0;
        for (int lane = 0; lane < 4; lane++) begin
          word = fragment_at(index, at + 32'(lane), 384 - lane);
          word[16] = 1'(strand);
          expect_mark({1'b0, index});
          groups.push_back(index);
          positions.push_back(word[49:18]);
          data[192*lane +: 192] = word;
          index++;
        end
        queue_beat(4'b1111, data);
      end
      while (beats_accepted < beats_built)
        tick();

      // Let the sweepers reach the new block, where no group is stale yet. Before the first
      // step they come from the lap that the reset left, which takes up to 64 blocks.
      repeat (step == 0 ? FRONTIER_SETTLE : STEP_SETTLE)
        tick();
      foreach (groups[k])
        if (mark_cycle.exists(groups[k]))
          mismatch($sformatf("%s: record %0d (position %0d) left before R - W passed it", what, groups[k],
                             positions[k]));

      // move R - W to AT + 16, inside the same block, without a group operation
      word = fragment_at(index, at + 32'd15, 385);
      expect_spill(record_spill(word, REASON_WINDOW));
      queue_beat(4'b0001, {576'b0, word});
      while (beats_accepted < beats_built)
        tick();
      start = accept_cycle[index];
      index++;
      sweeper_records += 9;
      sweeper_marks += 8;
      sweeper_spills += 1;

      wait_group_marks(groups, positions, start, STEP_CLOSE_MAX, what, closed, latest);
      $display("  %s: %0d of 8 groups closed within %0d cycles of the spill, the last after %0d", what, closed,
               STEP_CLOSE_MAX, latest - start);
      if (closed != 8 || step_close < 0)
        step_close = -1;
      else if (latest - start > step_close)
        step_close = latest - start;
    end
  endtask

  task automatic run_sweeper();
    longint frontier_close = 0;
    num_beats = 0;
    num_marks = 0;
    num_spills = 0;
    num_status = 16;
    beats_built = 0;
    if (max_cycles == 0)
      max_cycles = 40000;
    power_on_reset();
    beat_stop = 0;
    wait_port_ready();

    run_lap_close();
    end_sweeper_shard();
    run_block_end_close();
    end_sweeper_shard();
    wait_case_done();
    check_case_end();

    // Reset before each frontier trial, so that the sweepers enter every trial in the same
    // state and the spill's delay alone sets where it falls in their pass of nine cycles.
    // Two phases of that pass read no set before R - W moves, and delays three cycles apart
    // cannot both hit them.
    for (int trial = 0; trial < 3; trial++) begin
      longint close_time;
      num_beats = 0;
      beats_built = 0;
      num_status = 8;
      power_on_reset();
      wait_port_ready();
      sweeper_records = 0;
      sweeper_marks = 0;
      sweeper_duplicates = 0;
      sweeper_spills = 0;
      run_frontier_close(trial, 3 * trial, close_time);
      end_sweeper_shard();
      wait_case_done();
      check_case_end();
      if (close_time < 0 || frontier_close < 0)
        frontier_close = -1;
      else if (close_time > frontier_close)
        frontier_close = close_time;
    end
    if (frontier_close >= 0)
      $display("FIGURE frontier_close_cycles %0d", frontier_close);

    // steps of R - W inside the block where the sweepers stand
    begin
      longint step_close;
      num_beats = 0;
      beats_built = 0;
      num_status = 8;
      power_on_reset();
      wait_port_ready();
      sweeper_records = 0;
      sweeper_marks = 0;
      sweeper_duplicates = 0;
      sweeper_spills = 0;
      run_frontier_steps(step_close);
      end_sweeper_shard();
      wait_case_done();
      check_case_end();
      if (step_close >= 0)
        $display("FIGURE frontier_step_close_cycles %0d", step_close);
    end
  endtask

  // Resets in mid-traffic, in the drain and in the init sweep

  task automatic wait_beats(int count);
    int waited = 0;
    while (beats_accepted < count) begin
      tick();
      waited++;
      if (waited > 4000)
        abort($sformatf("beat %0d not accepted before the reset point", count));
    end
  endtask

  task automatic check_first_access(int trial);
    if (first_accept_edge != ready_edge)
      mismatch($sformatf("reset %0d: first beat accepted at cycle %0d, rec_ready rose at cycle %0d",
                         trial, first_accept_edge, ready_edge));
  endtask

  task automatic run_reset();
    real phases [4] = '{0.1, 0.35, 0.6, 0.85};
    int trigger;
    string outputs;
    load_case(case_name);
    trigger = num_beats > 2 ? 2 : 1;
    if (max_cycles == 0)
      max_cycles = 40000 + 14 * (2000 + 80 * num_beats);
    power_on_reset();
    wait_port_ready();
    wait_case_done();
    check_case_end();

    // reset at each cycle of the pending round trip after a beat
    for (int trial = 0; trial < 10; trial++) begin
      real phase = phases[trial % 4];
      arm_case();
      ready_mode = trial % 2 == 1 ? READY_LOW : READY_RANDOM;
      start_beats(num_beats);
      wait_beats(trigger);
      repeat (trial) tick();
      outputs = ready_mode == READY_LOW ? "held" : "random";
      $display("reset %0d: %0d cycles after beat %0d is taken, %0.2f of a cycle after the edge, outputs %s",
               trial, trial, trigger, phase, outputs);
      begin_reset(phase);
      ready_mode = READY_RANDOM;
      end_reset(RESET_CYCLES);
      wait_port_ready();
      wait_case_done();
      check_case_end();
      check_first_access(trial);
    end

    // reset in the end-of-shard drain
    arm_case();
    start_beats(num_beats);
    while (!eos_pending)
      tick();
    repeat (20) tick();
    if (!eos_pending)
      mismatch("reset 10: the end-of-shard answer came before the reset point in the drain");
    $display("reset 10: 20 cycles into the end-of-shard drain");
    begin_reset(0.5);
    end_reset(RESET_CYCLES);
    wait_port_ready();
    wait_case_done();
    check_case_end();
    check_first_access(10);

    // reset in the init sweep
    $display("reset 11: in the init sweep");
    begin_reset(0.2);
    end_reset(RESET_CYCLES);
    repeat (100) tick();
    begin_reset(0.7);
    end_reset(RESET_CYCLES);
    wait_port_ready();
    wait_case_done();
    check_case_end();
    check_first_access(11);
  endtask

  // Power-up from the start state that the simulator gives the block: a reset of the
  // minimum length, then pending requests from the first accepting edge
  localparam int FIRST_ACCEPT_EDGE = 263;

  task automatic run_powerup();
    logic [191:0] word;
    logic [191:0] first;
    logic [767:0] data = '0;
    longint       release_cycle;

    num_beats = 0;
    num_marks = 0;
    num_spills = 0;
    num_status = 8;
    beats_built = 0;
    if (max_cycles == 0)
      max_cycles = 12000;

    // Hold the block's assertions off until the reset has been sampled, because a random
    // start state need not meet their invariants before it
    $assertoff(0, dut);
    power_on_reset(RESET_CYCLES);
    $asserton(0, dut);
    release_cycle = cycle;
    beat_stop = 0;

    // park four first mates, one in each lane and bank
    for (int lane = 0; lane < 4; lane++) begin
      word = record_descriptor(1 + lane, 5000 + lane, 0, 1'b1, 5300 + lane, 1'b0, 1'b1,
                               16'(100 + lane), {36'(12'h100 + lane), 4'(lane), 8'(16 * lane)});
      if (lane == 0)
        first = word;
      else
        expect_spill(parked_spill(word, REASON_DRAIN));
      data[192*lane +: 192] = word;
    end
    queue_beat(4'b1111, data);

    // complete the pair of lane 0 with one more request
    word = record_descriptor(5, 5300, 0, 1'b1, 5000, 1'b1, 1'b0, 16'd120, first[177:130]);
    expect_mark({1'b0, 32'd1});
    expect_mark({1'b0, 32'd5});
    queue_beat(4'b0001, {576'b0, word});

    // end the shard
    status_want[0] = {1'b1, 32'd5};
    status_want[1] = {1'b1, 32'd2};
    status_want[2] = {1'b1, 32'd0};
    status_want[3] = {1'b1, 32'd3};
    status_want[4] = {1'b1, 32'd0};
    status_want[5] = {1'b1, 32'd3};
    status_want[6] = {1'b1, 32'd0};
    status_want[7] = {1'b1, 32'd0};
    queue_end_of_shard();

    wait_case_done();
    check_case_end();
    check_first_access(0);
    $display("  first beat taken at edge %0d after release", first_accept_edge - release_cycle);
    if (first_accept_edge - release_cycle != FIRST_ACCEPT_EDGE)
      mismatch($sformatf("first beat taken at edge %0d after release, specified %0d",
                         first_accept_edge - release_cycle, FIRST_ACCEPT_EDGE));
  endtask

  // Main

  initial begin
    string ready_name;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("hold_status=%d", hold_status));
    void'($value$plusargs("hold_marks=%d", hold_marks));
    void'($value$plusargs("idle_start=%d", idle_start));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 0;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0)
      rng = 1;

    case_name = test_name == "reset" ? "smoke" : test_name;
    void'($value$plusargs("case=%s", case_name));
    ready_mode = test_name == "workload" || test_name == "rtt" || test_name == "sweeper" ||
                 test_name == "powerup" ? READY_ALWAYS :
                 test_name == "backpressure" ? READY_STALLS : READY_RANDOM;
    if ($value$plusargs("ready=%s", ready_name))
      ready_mode = ready_name == "always" ? READY_ALWAYS :
                   ready_name == "stalls" ? READY_STALLS :
                   ready_name == "low" ? READY_LOW : READY_RANDOM;

    first_record_edge = -1;
    if (test_name == "workload")
      warmup_beats = WORKLOAD_WARMUP_BEATS;
    void'($value$plusargs("warmup_beats=%d", warmup_beats));
    clear_port_counters();
    $display("test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "rtt":   run_rtt();
      "reset": run_reset();
      "sweeper": run_sweeper();
      "powerup": run_powerup();
      default: run_case();
    endcase
    finish_run();
  end

endmodule
