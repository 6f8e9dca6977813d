package cse_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEVICES = 10;
  localparam int DATA_DEVICES = 8;
  localparam int CODEWORDS = 4;
  localparam int REGIONS = 256;
  localparam int LINES = 256;
  localparam int MAX_DESCRIPTORS = 24;
  localparam int NO_MATCH = 31;

  typedef bit [7:0] symbol_t;
  typedef bit [79:0] codeword_t;
  typedef bit [159:0] lane_word_t;
  typedef bit [319:0] half_t;
  typedef bit [255:0] half_data_t;
  typedef bit [511:0] line_t;
  typedef bit [63:0] record_t;

  // opcodes
  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;

  // register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h001;
  localparam bit [11:0] REG_CTRL = 12'h002;
  localparam bit [11:0] REG_LANE_CTRL = 12'h003;
  localparam bit [11:0] REG_LANE_STATUS = 12'h004;
  localparam bit [11:0] REG_RD_LATENCY = 12'h005;
  localparam bit [11:0] REG_WR_LATENCY = 12'h006;
  localparam bit [11:0] REG_THRESHOLD = 12'h007;
  localparam bit [11:0] REG_WIN_BASE = 12'h008;
  localparam bit [11:0] REG_POISON = 12'h009;
  localparam bit [11:0] REG_SPARE = 12'h00A;
  localparam bit [11:0] REG_TRAIN = 12'h00B;
  localparam bit [11:0] REG_EVENTS = 12'h00C;
  localparam bit [11:0] REG_CAPTURE0 = 12'h010;
  localparam bit [11:0] REG_CAPTURE1 = 12'h018;
  localparam bit [11:0] REG_LOG_DROPS = 12'h020;
  localparam bit [11:0] REG_LOG_LEVEL = 12'h021;
  localparam bit [11:0] REG_MT_REGION = 12'h030;
  localparam bit [11:0] REG_MT_COUNTS0 = 12'h031;
  localparam bit [11:0] REG_MT_COUNTS1 = 12'h032;
  localparam bit [11:0] REG_MT_MARKS = 12'h033;
  localparam bit [11:0] REG_MT_CMD = 12'h034;
  localparam bit [11:0] REG_SH_ADDR = 12'h038;
  localparam bit [11:0] REG_SH_CMD = 12'h039;
  localparam bit [11:0] REG_SH_DATA_LO = 12'h03A;
  localparam bit [11:0] REG_SH_DATA_HI = 12'h03B;
  localparam bit [11:0] REG_SH_VALID = 12'h03C;
  localparam bit [11:0] REG_DESC_STAGE0 = 12'h040;
  localparam bit [11:0] REG_DESC_STAGE1 = 12'h041;
  localparam bit [11:0] REG_DESC_COMMIT = 12'h042;
  localparam bit [11:0] REG_DESC_BASE = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4353_4501;

  // gf(2^8) with x^8+x^4+x^3+x^2+1

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    symbol_t product = 0;
    symbol_t shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic symbol_t gf_alpha(int power);
    symbol_t value = 8'h01;
    for (int i = 0; i < power; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic symbol_t gf_inv(symbol_t a);
    // a^254 by square and multiply
    symbol_t result = 8'h01;
    symbol_t base = a;
    int exponent = 254;
    while (exponent > 0) begin
      if (exponent[0]) result = gf_mul(result, base);
      base = gf_mul(base, base);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic symbol_t gf_div(symbol_t a, symbol_t b);
    return gf_mul(a, gf_inv(b));
  endfunction

  // codewords

  function automatic symbol_t symbol_of(codeword_t cw, int device);
    return cw[8*device +: 8];
  endfunction

  function automatic void syndromes(codeword_t cw, output symbol_t s0, output symbol_t s1);
    s0 = 0;
    s1 = 0;
    for (int d = 0; d < DEVICES; d++) begin
      s0 ^= cw[8*d +: 8];
      s1 ^= gf_mul(cw[8*d +: 8], gf_alpha(d));
    end
  endfunction

  function automatic codeword_t encode_codeword(bit [63:0] data);
    symbol_t a;
    symbol_t b;
    symbol_t p8;
    symbol_t p9;
    a = 0;
    b = 0;
    for (int d = 0; d < DATA_DEVICES; d++) begin
      a ^= data[8*d +: 8];
      b ^= gf_mul(data[8*d +: 8], gf_alpha(d));
    end
    p9 = gf_div(b ^ gf_mul(a, gf_alpha(8)), gf_alpha(8) ^ gf_alpha(9));
    p8 = a ^ p9;
    return {p9, p8, data};
  endfunction

  // host decoder under at most two marks

  typedef struct packed {
    bit uncorrectable;
    bit [9:0] changed;
    codeword_t data;
  } decode_t;

  function automatic bit [9:0] two_lowest(bit [9:0] marks);
    bit [9:0] kept = 0;
    int count = 0;
    for (int d = 0; d < DEVICES; d++) begin
      if (marks[d] && count < 2) begin
        kept[d] = 1;
        count++;
      end
    end
    return kept;
  endfunction

  function automatic decode_t host_decode(codeword_t cw, bit [9:0] marks);
    decode_t result;
    symbol_t s0;
    symbol_t s1;
    int count;
    int e1;
    int e2;
    result.uncorrectable = 0;
    result.changed = 0;
    result.data = cw;
    syndromes(cw, s0, s1);
    if (s0 == 0 && s1 == 0) return result;

    count = 0;
    e1 = -1;
    e2 = -1;
    for (int d = 0; d < DEVICES; d++) begin
      if (marks[d]) begin
        if (count == 0) e1 = d;
        else if (count == 1) e2 = d;
        count++;
      end
    end

    if (count == 0) begin
      result.uncorrectable = 1;
      if (s0 != 0) begin
        for (int j = 0; j < DEVICES; j++) begin
          if (s1 == gf_mul(s0, gf_alpha(j))) begin
            result.uncorrectable = 0;
            result.changed[j] = 1;
            result.data[8*j +: 8] ^= s0;
          end
        end
      end
    end else if (count == 1) begin
      if (s0 != 0 && s1 == gf_mul(s0, gf_alpha(e1))) begin
        result.changed[e1] = 1;
        result.data[8*e1 +: 8] ^= s0;
      end else begin
        result.uncorrectable = 1;
      end
    end else begin
      symbol_t y1;
      symbol_t y2;
      y1 = gf_div(s1 ^ gf_mul(s0, gf_alpha(e2)), gf_alpha(e1) ^ gf_alpha(e2));
      y2 = s0 ^ y1;
      result.data[8*e1 +: 8] ^= y1;
      result.data[8*e2 +: 8] ^= y2;
      result.changed[e1] = (y1 != 0);
      result.changed[e2] = (y2 != 0);
    end
    return result;
  endfunction

  // codeword class against the uninjected reference

  localparam bit [1:0] CLASS_CLEAN = 2'd0;
  localparam bit [1:0] CLASS_CORRECTED = 2'd1;
  localparam bit [1:0] CLASS_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] CLASS_MISCORRECTED = 2'd3;

  typedef struct packed {
    bit [1:0] class_code;
    bit module_error;
    bit [9:0] changed;
    bit [63:0] ref_data;
  } outcome_t;

  function automatic outcome_t class_codeword(codeword_t raw, codeword_t mask, bit [9:0] marks);
    outcome_t outcome;
    decode_t reference;
    decode_t injected;
    reference = host_decode(raw, marks);
    injected = host_decode(raw ^ mask, marks);
    outcome.module_error = reference.uncorrectable;
    outcome.changed = injected.changed;
    outcome.ref_data = reference.data[63:0];
    if (injected.uncorrectable) outcome.class_code = CLASS_UNCORRECTABLE;
    else if (injected.data[63:0] != reference.data[63:0]) outcome.class_code = CLASS_MISCORRECTED;
    else if (injected.changed != 0) outcome.class_code = CLASS_CORRECTED;
    else outcome.class_code = CLASS_CLEAN;
    return outcome;
  endfunction

  // layouts

  function automatic int hb_bit(int codeword, int device, int nibble, int dq);
    return 80*codeword + 8*device + 4*nibble + dq;
  endfunction

  function automatic int lane_bit(int device, int beat, int dq);
    int position = device % 5;
    if (beat < 4) return 16*position + 4*beat + dq;
    return 80 + 16*position + 4*(beat - 4) + dq;
  endfunction

  function automatic lane_word_t lane_of_half(half_t hb, int lane);
    lane_word_t word = 0;
    for (int i = 0; i < 5; i++) begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int q = 0; q < 4; q++) begin
          word[lane_bit(5*lane + i, beat, q)] = hb[hb_bit(beat/2, 5*lane + i, beat%2, q)];
        end
      end
    end
    return word;
  endfunction

  function automatic half_t half_of_lanes(lane_word_t word0, lane_word_t word1);
    half_t hb = 0;
    for (int d = 0; d < DEVICES; d++) begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int q = 0; q < 4; q++) begin
          hb[hb_bit(beat/2, d, beat%2, q)] = (d < 5) ? word0[lane_bit(d, beat, q)] : word1[lane_bit(d, beat, q)];
        end
      end
    end
    return hb;
  endfunction

  function automatic half_data_t data_of_half(half_t hb);
    half_data_t data = 0;
    for (int c = 0; c < CODEWORDS; c++) data[64*c +: 64] = hb[80*c +: 64];
    return data;
  endfunction

  function automatic half_t encode_half(half_data_t data);
    half_t hb = 0;
    for (int c = 0; c < CODEWORDS; c++) hb[80*c +: 80] = encode_codeword(data[64*c +: 64]);
    return hb;
  endfunction

  // beat word: device d, dq q at bit 4d+q, over devices 0 to 7
  function automatic bit [31:0] beat_word(line_t line, int beat);
    bit [31:0] word = 0;
    int half = beat / 8;
    int codeword = (beat % 8) / 2;
    int nibble = beat % 2;
    for (int d = 0; d < DATA_DEVICES; d++) begin
      word[4*d +: 4] = line[256*half + 64*codeword + 8*d + 4*nibble +: 4];
    end
    return word;
  endfunction

  function automatic line_t line_of_beats(bit [31:0] beats[16]);
    line_t line = 0;
    for (int beat = 0; beat < 16; beat++) begin
      for (int d = 0; d < DATA_DEVICES; d++) begin
        line[256*(beat/8) + 64*((beat%8)/2) + 8*d + 4*(beat%2) +: 4] = beats[beat][4*d +: 4];
      end
    end
    return line;
  endfunction

  // lane-local codewords: each lane's five symbols have zero partial syndromes, so
  // any pairing of two such lane words decodes clean whatever the lane framing
  function automatic lane_word_t lane_local_word(int lane, bit [95:0] payload);
    half_t hb = 0;
    for (int c = 0; c < CODEWORDS; c++) begin
      symbol_t a = 0;
      symbol_t b = 0;
      symbol_t s3;
      symbol_t s4;
      int d3 = 5*lane + 3;
      int d4 = 5*lane + 4;
      for (int i = 0; i < 3; i++) begin
        symbol_t s = payload[24*c + 8*i +: 8];
        hb[80*c + 8*(5*lane + i) +: 8] = s;
        a ^= s;
        b ^= gf_mul(s, gf_alpha(5*lane + i));
      end
      s4 = gf_div(b ^ gf_mul(a, gf_alpha(d3)), gf_alpha(d3) ^ gf_alpha(d4));
      s3 = a ^ s4;
      hb[80*c + 8*d3 +: 8] = s3;
      hb[80*c + 8*d4 +: 8] = s4;
    end
    return lane_of_half(hb, lane);
  endfunction

  // word[23:0] carries the stream index and word[31:24] the kind
  localparam bit [7:0] KIND_IDLE = 8'hA0;
  localparam bit [7:0] KIND_LOCAL = 8'hA4;

  function automatic lane_word_t marked_word(int lane, int index, bit [7:0] kind, bit [63:0] filler);
    bit [95:0] payload;
    bit [23:0] idx = index[23:0];
    bit [7:0] tag = kind | 8'(lane);
    payload[7:0] = idx[7:0];
    payload[15:8] = idx[23:16];
    payload[23:16] = filler[7:0];
    payload[31:24] = idx[15:8];
    payload[39:32] = tag;
    payload[47:40] = filler[15:8];
    payload[95:48] = filler[63:16];
    return lane_local_word(lane, payload);
  endfunction

  function automatic lane_word_t idle_word(int lane, int index);
    bit [31:0] mixed = index * 32'h9E37_79B9;
    return marked_word(lane, index, KIND_IDLE, {~mixed, mixed ^ 32'h5A5A_0F0F});
  endfunction

  function automatic int index_of_word(bit [31:0] low_word);
    return int'(low_word[23:0]);
  endfunction

  function automatic bit is_marked(bit [31:0] low_word, int lane);
    return low_word[31:28] == 4'hA && low_word[24] == lane[0];
  endfunction

  // commands

  typedef struct packed {
    bit [14:0] tag;
    bit [10:0] column;
    bit [17:0] row;
    bit [1:0] bank;
    bit [2:0] bank_group;
    bit [2:0] rank;
    bit [3:0] opcode;
  } command_t;

  function automatic bit [7:0] region_of(command_t cmd);
    return {cmd.rank, cmd.bank_group, cmd.bank};
  endfunction

  function automatic bit [7:0] line_of(command_t cmd);
    return {cmd.row[0], cmd.column[10:4]};
  endfunction

  function automatic command_t make_command(bit [3:0] opcode, bit [7:0] region, bit [17:0] row, bit [10:0] column, bit [14:0] tag);
    command_t cmd;
    cmd.opcode = opcode;
    cmd.rank = region[7:5];
    cmd.bank_group = region[4:2];
    cmd.bank = region[1:0];
    cmd.row = row;
    cmd.column = column;
    cmd.tag = tag;
    return cmd;
  endfunction

  // fault descriptors

  typedef struct packed {
    bit enable;
    bit row_any;
    bit once;
    bit [2:0] rank;
    bit [2:0] bank_group;
    bit [1:0] bank;
    bit [17:0] row;
    bit [3:0] device;
    bit [3:0] dq_mask;
    bit [15:0] beat_mask;
  } descriptor_t;

  function automatic bit [31:0] descriptor_word0(descriptor_t desc);
    return {desc.enable, desc.row_any, 3'b0, desc.once, desc.rank, desc.bank_group, desc.bank, desc.row};
  endfunction

  function automatic bit [31:0] descriptor_word1(descriptor_t desc);
    return {8'b0, desc.device, desc.dq_mask, desc.beat_mask};
  endfunction

  function automatic descriptor_t descriptor_of_words(bit [31:0] word0, bit [31:0] word1);
    descriptor_t desc;
    desc.row = word0[17:0];
    desc.bank = word0[19:18];
    desc.bank_group = word0[22:20];
    desc.rank = word0[25:23];
    desc.once = word0[26];
    desc.row_any = word0[30];
    desc.enable = word0[31];
    desc.beat_mask = word1[15:0];
    desc.dq_mask = word1[19:16];
    desc.device = word1[23:20];
    return desc;
  endfunction

  function automatic descriptor_t make_descriptor(bit [7:0] region, bit row_any, bit [17:0] row, int device, bit [3:0] dq_mask, bit [15:0] beat_mask);
    descriptor_t desc;
    desc.enable = 1;
    desc.row_any = row_any;
    desc.once = 0;
    desc.rank = region[7:5];
    desc.bank_group = region[4:2];
    desc.bank = region[1:0];
    desc.row = row;
    desc.device = 4'(device);
    desc.dq_mask = dq_mask;
    desc.beat_mask = beat_mask;
    return desc;
  endfunction

  function automatic bit descriptor_match(descriptor_t desc, command_t cmd);
    return desc.enable && desc.rank == cmd.rank && desc.bank_group == cmd.bank_group && desc.bank == cmd.bank &&
           (desc.row_any || desc.row == cmd.row);
  endfunction

  function automatic half_t descriptor_mask(descriptor_t desc, int half);
    half_t mask = 0;
    if (desc.device < DEVICES) begin
      for (int beat = 0; beat < 8; beat++) begin
        if (desc.beat_mask[8*half + beat]) begin
          for (int q = 0; q < 4; q++) begin
            if (desc.dq_mask[q]) mask[hb_bit(beat/2, desc.device, beat%2, q)] = 1;
          end
        end
      end
    end
    return mask;
  endfunction

  // outcome records

  function automatic record_t read_record(bit [14:0] tag, bit [7:0] region, bit [15:0] classes, bit [7:0] module_errors,
                                          bit [9:0] marks, int match_index);
    return {2'b01, tag, region, classes, module_errors, marks, 5'(match_index)};
  endfunction

  function automatic record_t write_record(bit [14:0] tag, bit [7:0] region, bit [1:0] write_class, bit [7:0] line,
                                           bit [7:0] devices);
    return {2'b10, tag, region, 1'b0, write_class, line, devices, 20'b0};
  endfunction

  function automatic string record_text(record_t rec);
    if (rec[63:62] == 2'b01)
      return $sformatf("read tag %h region %h classes %h module %h marks %h match %0d",
                       rec[61:47], rec[46:39], rec[38:23], rec[22:15], rec[14:5], rec[4:0]);
    if (rec[63:62] == 2'b10)
      return $sformatf("write tag %h region %h class %0d line %h devices %h",
                       rec[61:47], rec[46:39], rec[37:36], rec[35:28], rec[27:20]);
    return $sformatf("unknown %h", rec);
  endfunction

  // write classes

  localparam bit [1:0] WRITE_SCRUB = 2'd0;
  localparam bit [1:0] WRITE_SPARING = 2'd1;
  localparam bit [1:0] WRITE_POISON = 2'd2;
  localparam bit [1:0] WRITE_MISMATCH = 2'd3;

  function automatic bit [7:0] differing_devices(line_t line, line_t written);
    bit [7:0] devices = 0;
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < CODEWORDS; c++) begin
        for (int d = 0; d < DATA_DEVICES; d++) begin
          if (line[256*half + 64*c + 8*d +: 8] != written[256*half + 64*c + 8*d +: 8]) devices[d] = 1;
        end
      end
    end
    return devices;
  endfunction

  function automatic bit [1:0] write_class(line_t line, line_t written, bit [31:0] poison, bit [3:0] spare);
    bit [7:0] devices = differing_devices(line, written);
    bit all_poison = 1;
    for (int beat = 0; beat < 16; beat++) begin
      if (beat_word(written, beat) != poison) all_poison = 0;
    end
    if (devices == 0) return WRITE_SCRUB;
    if (all_poison) return WRITE_POISON;
    if (spare < DATA_DEVICES && devices == (8'h01 << spare)) return WRITE_SPARING;
    return WRITE_MISMATCH;
  endfunction

  // mark table entry: counts at [5d +: 5], marks at [59:50]

  typedef struct packed {
    bit [9:0] marks;
    bit [49:0] counts;
  } mark_entry_t;

  function automatic int mark_count(bit [9:0] marks);
    int count = 0;
    for (int d = 0; d < DEVICES; d++) count += marks[d];
    return count;
  endfunction

  function automatic mark_entry_t add_corrections(mark_entry_t entry, int corrections[DEVICES], bit [4:0] threshold);
    mark_entry_t next = entry;
    int marked;
    for (int d = 0; d < DEVICES; d++) begin
      int sum = int'(entry.counts[5*d +: 5]) + corrections[d];
      next.counts[5*d +: 5] = (sum > 31) ? 5'd31 : 5'(sum);
    end
    marked = mark_count(next.marks);
    if (threshold != 0) begin
      for (int d = 0; d < DEVICES; d++) begin
        if (marked < 2 && !next.marks[d] && next.counts[5*d +: 5] >= threshold) begin
          next.marks[d] = 1;
          marked++;
        end
      end
    end
    return next;
  endfunction

  // burst context, as registered in the CMD stage

  typedef struct packed {
    bit read;
    bit [7:0] region;
    bit [7:0] line;
    bit [14:0] tag;
    bit [MAX_DESCRIPTORS-1:0] match;
    bit hit;
  } context_t;

  function automatic int lowest_match(bit [MAX_DESCRIPTORS-1:0] match);
    for (int n = 0; n < MAX_DESCRIPTORS; n++) begin
      if (match[n]) return n;
    end
    return NO_MATCH;
  endfunction

  // result of one burst
  typedef struct {
    bit record_valid;
    record_t record;
    bit [15:0] classes;
    bit [7:0] module_errors;
    bit [9:0] marks;
    int corrections[DEVICES];
  } burst_result_t;

  // architectural state of the block as seen from its ports
  class cse_model;
    int descriptor_count;

    bit inject_en;
    bit check_en;
    bit rec_read_en;
    bit rec_write_en;
    bit [4:0] threshold;
    bit [7:0] win_region;
    bit [16:0] win_row;
    bit [31:0] poison;
    bit [3:0] spare;
    bit [31:0] stage0;
    bit [31:0] stage1;
    descriptor_t descriptors[MAX_DESCRIPTORS];

    mark_entry_t entries[REGIONS];
    line_t line_data[LINES];
    bit line_valid[LINES];
    bit line_valid_before[LINES];
    int line_valid_from[LINES];

    function new(int descriptors_built);
      descriptor_count = descriptors_built;
      reset();
    endfunction

    function void reset();
      inject_en = 0;
      check_en = 0;
      rec_read_en = 0;
      rec_write_en = 0;
      threshold = 5'd8;
      win_region = 0;
      win_row = 0;
      poison = 0;
      spare = 0;
      stage0 = 0;
      stage1 = 0;
      foreach (descriptors[n]) descriptors[n] = '0;
      foreach (entries[r]) entries[r] = '0;
      foreach (line_data[l]) line_data[l] = '0;
      foreach (line_valid[l]) line_valid[l] = 0;
      foreach (line_valid_before[l]) line_valid_before[l] = 0;
      foreach (line_valid_from[l]) line_valid_from[l] = 0;
    endfunction

    function cse_model copy();
      cse_model other = new(descriptor_count);
      other.inject_en = inject_en;
      other.check_en = check_en;
      other.rec_read_en = rec_read_en;
      other.rec_write_en = rec_write_en;
      other.threshold = threshold;
      other.win_region = win_region;
      other.win_row = win_row;
      other.poison = poison;
      other.spare = spare;
      other.stage0 = stage0;
      other.stage1 = stage1;
      other.descriptors = descriptors;
      other.entries = entries;
      other.line_data = line_data;
      other.line_valid = line_valid;
      other.line_valid_before = line_valid_before;
      other.line_valid_from = line_valid_from;
      return other;
    endfunction

    // register writes that change the burst outcome
    function void write_register(bit [11:0] addr, bit [31:0] data);
      case (addr)
        REG_CTRL: begin
          inject_en = data[0];
          check_en = data[1];
          rec_read_en = data[2];
          rec_write_en = data[3];
        end
        REG_THRESHOLD: threshold = data[4:0];
        REG_WIN_BASE: begin
          win_row = data[16:0];
          win_region = data[24:17];
          foreach (line_valid[l]) line_valid[l] = 0;
          foreach (line_valid_before[l]) line_valid_before[l] = 0;
        end
        REG_POISON: poison = data;
        REG_SPARE: spare = data[3:0];
        REG_DESC_STAGE0: stage0 = data;
        REG_DESC_STAGE1: stage1 = data;
        REG_DESC_COMMIT: begin
          if (data[4:0] < descriptor_count) descriptors[data[4:0]] = descriptor_of_words(stage0, stage1);
        end
        default: ;
      endcase
    endfunction

    function void write_entry(bit [7:0] region, mark_entry_t entry);
      entries[region] = entry;
      entries[region].marks = two_lowest(entry.marks);
    endfunction

    // every command given here is taken as queued, so a one-shot descriptor that matches a read is used up
    function context_t command(command_t cmd);
      context_t ctx;
      ctx.read = (cmd.opcode == OP_READ);
      ctx.region = region_of(cmd);
      ctx.line = line_of(cmd);
      ctx.tag = cmd.tag;
      ctx.match = 0;
      if (ctx.read) begin
        for (int n = 0; n < descriptor_count; n++) ctx.match[n] = descriptor_match(descriptors[n], cmd);
      end
      for (int n = 0; n < descriptor_count; n++) begin
        if (ctx.match[n] && descriptors[n].once) descriptors[n].enable = 0;
      end
      ctx.hit = (ctx.region == win_region) && (cmd.row[17:1] == win_row);
      return ctx;
    endfunction

    function half_t mask(context_t ctx, int half);
      half_t value = 0;
      if (!inject_en || !ctx.read) return 0;
      for (int n = 0; n < descriptor_count; n++) begin
        if (ctx.match[n]) value |= descriptor_mask(descriptors[n], half);
      end
      return value;
    endfunction

    // decode of one read burst under given marks, without state change
    function burst_result_t decide_read(context_t ctx, half_t raw[2], half_t masks[2], bit [9:0] marks,
                                        output line_t reference, output bit reference_bad);
      burst_result_t result;
      result.record_valid = 0;
      result.record = 0;
      result.classes = 0;
      result.module_errors = 0;
      result.marks = marks;
      foreach (result.corrections[d]) result.corrections[d] = 0;
      reference = 0;
      reference_bad = 0;
      for (int half = 0; half < 2; half++) begin
        for (int c = 0; c < CODEWORDS; c++) begin
          outcome_t outcome = class_codeword(raw[half][80*c +: 80], masks[half][80*c +: 80], marks);
          int index = 4*half + c;
          result.classes[2*index +: 2] = outcome.class_code;
          result.module_errors[index] = outcome.module_error;
          reference[256*half + 64*c +: 64] = outcome.ref_data;
          if (outcome.module_error) reference_bad = 1;
          for (int d = 0; d < DEVICES; d++) result.corrections[d] += outcome.changed[d];
        end
      end
      if (rec_read_en && (ctx.match != 0 || result.classes != 0 || result.module_errors != 0)) begin
        result.record_valid = 1;
        result.record = read_record(ctx.tag, ctx.region, result.classes, result.module_errors, marks, lowest_match(ctx.match));
      end
      return result;
    endfunction

    // the valid flop of a line read with half A in C0 at cycle c changes at the end of cycle c + 4
    function bit valid_at(bit [7:0] line, int at);
      return (at >= line_valid_from[line]) ? line_valid[line] : line_valid_before[line];
    endfunction

    function burst_result_t read_burst(context_t ctx, half_t raw[2], half_t masks[2], int cycle_a);
      burst_result_t result;
      line_t reference;
      bit reference_bad;
      result = decide_read(ctx, raw, masks, entries[ctx.region].marks, reference, reference_bad);
      entries[ctx.region] = add_corrections(entries[ctx.region], result.corrections, threshold);
      if (ctx.hit) begin
        line_valid_before[ctx.line] = valid_at(ctx.line, cycle_a + 4);
        line_valid_from[ctx.line] = cycle_a + 5;
        line_data[ctx.line] = reference;
        line_valid[ctx.line] = !reference_bad;
      end
      return result;
    endfunction

    // the result of a write depends on the valid bit at the lookup of its half B, in cycle c + 3 of half A
    function burst_result_t write_burst(context_t ctx, half_t raw[2], int cycle_a);
      burst_result_t result;
      line_t written;
      result.record_valid = 0;
      result.record = 0;
      result.classes = 0;
      result.module_errors = 0;
      result.marks = 0;
      foreach (result.corrections[d]) result.corrections[d] = 0;
      written = {data_of_half(raw[1]), data_of_half(raw[0])};
      if (ctx.hit && valid_at(ctx.line, cycle_a + 3) && check_en && rec_write_en) begin
        result.record_valid = 1;
        result.record = write_record(ctx.tag, ctx.region, write_class(line_data[ctx.line], written, poison, spare),
                                     ctx.line, differing_devices(line_data[ctx.line], written));
      end
      return result;
    endfunction
  endclass

endpackage
