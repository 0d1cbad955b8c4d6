// Classifier testbench objects and formats

`timescale 1ns/1ps

package ftc_tb_pkg;

  import ftc_model_pkg::*;

  // Random numbers

  // Keep an own generator so that every simulator repeats the same stimulus
  longint unsigned rng = 64'h2545f4914f6cdd1d;

  function automatic void rng_seed(input longint unsigned value);
    rng = value ^ 64'h9e3779b97f4a7c15;
    if (rng == 0)
      rng = 1;
  endfunction

  function automatic int unsigned rand32();
    longint unsigned product;
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    product = rng * 64'h2545f4914f6cdd1d;
    return product[63:32];
  endfunction

  function automatic int below(input int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Beats and objects

  typedef struct packed {
    logic [19:0] offset;
    logic [5:0]  len;
    logic        open;
    logic        close;
    logic [15:0] group;
  } beat_t;

  class ftc_object;
    string      name;
    logic [7:0] data [];
    beat_t      beats [$];
    int         cuts [$];
    int         group_gap;
    int         want_id = -1;
    bit         workload;
    bit         scripted;
    int         expected_resent;
    ftc_expect  outcome;

    // Hand-worked report, object ID and fetched flag left out
    bit         hand_check;
    logic [31:0] hand_report;

    // Number of fetch requests the case needs, or -1 for any
    int         expect_fetches = -1;

    // Delivery and checking state
    int         id = -1;
    int         next_beat;
    longint     due;
    bit         opened;
    bit         closed;
    bit         reported;
    bit         freed;
    bit         lost;
    int         fetches;
    int         reply_beats_left;
    int         fetch_used [longint];
    logic [31:0] report_seen;

    function new(input string name_text);
      name = name_text;
    endfunction

    function int length();
      return data.size();
    endfunction

    function void fill_random(input int size);
      data = new[size];
      foreach (data[i])
        data[i] = 8'(rand32());
    endfunction

    function void put(input int offset, input logic [7:0] bytes [$]);
      foreach (bytes[i])
        data[offset + i] = bytes[i];
    endfunction

    function void put32(input int offset, input logic [31:0] value);
      for (int i = 0; i < 4; i++)
        data[offset + i] = value[8*i +: 8];
    endfunction

    function void put16(input int offset, input logic [15:0] value);
      data[offset] = value[7:0];
      data[offset + 1] = value[15:8];
    endfunction

    // Cut the object into 1460-byte segments, the first one shortened by phase
    function void cut_segments(input int phase);
      cuts.delete();
      for (int position = 1460 - phase; position < data.size(); position += 1460)
        if (position > 0)
          cuts.push_back(position);
    endfunction

    // Queue the bytes of a range as line pieces, split at segment cuts
    function void add_range(input int start, input int stop, input int group);
      int position;
      position = start;
      while (position < stop) begin
        int piece_end;
        beat_t beat;
        piece_end = (position / LINE_BYTES + 1) * LINE_BYTES;
        if (stop < piece_end)
          piece_end = stop;
        foreach (cuts[i])
          if (cuts[i] > position && cuts[i] < piece_end)
            piece_end = cuts[i];
        beat = '0;
        beat.offset = position[19:0];
        beat.len = 6'(piece_end - position);
        beat.group = group[15:0];
        beats.push_back(beat);
        position = piece_end;
      end
    endfunction

    function void add_line(input int line, input int group);
      int stop;
      stop = (line + 1) * LINE_BYTES;
      if (stop > data.size())
        stop = data.size();
      add_range(line * LINE_BYTES, stop, group);
    endfunction

    // Flag the first and last original beats
    function void finish();
      foreach (beats[i]) begin
        beats[i].open = (i == 0);
        beats[i].close = (i == beats.size() - 1);
      end
    endfunction

    function int line_count();
      return (data.size() + LINE_BYTES - 1) / LINE_BYTES;
    endfunction

    function void evaluate();
      outcome = new;
      outcome.data = data;
      outcome.evaluate();
    endfunction
  endclass

  // Rule, field selection and class numbers of the formats

  localparam int RULE_NONE = 0;
  localparam int RULE_ZIP = 1;
  localparam int RULE_PNG = 2;
  localparam int RULE_OLE_HEADER = 3;
  localparam int RULE_OLE_DIRECTORY = 4;
  localparam int RULE_PE_DOS = 5;
  localparam int RULE_PE_OFFSET = 6;
  localparam int RULE_PE_MAGIC = 7;
  localparam int RULE_ZIP_PLAIN = 8;
  localparam int RULE_FAN_ROOT = 9;
  localparam int RULE_FAN_LEFT = 10;
  localparam int RULE_FAN_RIGHT = 11;
  localparam int RULE_FAN_LEAF = 12;
  localparam int RULE_JUMP = 13;
  localparam int RULE_CHAIN = 14;
  localparam int RULE_PICK = 15;
  localparam int RULE_PICK_FIELD = 16;
  localparam int RULE_PAIR_ROOT = 17;
  localparam int RULE_PAIR_SPLIT = 18;
  localparam int RULE_HELD_ROOT = 19;
  localparam int RULE_HELD_SPLIT = 20;
  localparam int RULE_HELD_RIGHT = 21;
  localparam int RULE_HELD_LEFT = 22;
  localparam int RULE_STEP_ROOT = 23;
  localparam int RULE_STEP_LEAF = 24;
  localparam int RULE_LATE_ROOT = 25;

  localparam int FIELDS_NONE = 0;
  localparam int FIELDS_ZIP = 1;
  localparam int FIELDS_OLE = 2;
  localparam int FIELDS_PE = 3;
  localparam int FIELDS_FAN = 4;
  localparam int FIELDS_PICK = 5;
  localparam int FIELDS_PAIR = 6;
  localparam int FIELDS_FAR = 7;
  localparam int FIELDS_HELD = 8;

  localparam logic [7:0] CLASS_ZIP = 8'h10;
  localparam logic [7:0] CLASS_ZIP_NEW = 8'h11;
  localparam logic [7:0] CLASS_PNG = 8'h22;
  localparam logic [7:0] CLASS_PE_DOS = 8'h30;
  localparam logic [7:0] CLASS_PE = 8'h31;
  localparam logic [7:0] CLASS_PE32 = 8'h32;
  localparam logic [7:0] CLASS_PE32_PLUS = 8'h33;
  localparam logic [7:0] CLASS_OLE = 8'h40;
  localparam logic [7:0] CLASS_OLE_ROOT = 8'h41;
  localparam logic [7:0] CLASS_SENTINEL = 8'h5e;

  // Salts of lanes 0 to 3. Objects made before their run stages the tables
  // take the salt from here, not from the model's image.
  localparam logic [7:0] LANE_SALT [4] = '{8'h00, 8'h5a, 8'ha5, 8'h3c};

  // Table writes to be made, and every write made since the tables were lost

  int          stage_unit [$];
  int          stage_table [$];
  int          stage_addr [$];
  logic [63:0] stage_data [$];
  int          image_unit [$];
  int          image_table [$];
  int          image_addr [$];
  logic [63:0] image_data [$];

  // Which entry of each lane bucket the formats have taken
  bit          entry_taken [LANES][BUCKETS][2];

  // Stage a write and apply it to the model at once, for planning
  function automatic void stage(input int unit, input int table_id, input int addr, input logic [63:0] data);
    stage_unit.push_back(unit);
    stage_table.push_back(table_id);
    stage_addr.push_back(addr);
    stage_data.push_back(data);
    image_unit.push_back(unit);
    image_table.push_back(table_id);
    image_addr.push_back(addr);
    image_data.push_back(data);
    table_write(unit, table_id, addr, data);
  endfunction

  // Stage the clears that planning found
  function automatic void stage_clears();
    foreach (clear_lane[i])
      stage(clear_lane[i], clear_ram[i], clear_bucket[i], 64'd0);
    clear_lane.delete();
    clear_ram.delete();
    clear_bucket.delete();
  endfunction

  // Staged entries left out because no planned object reads them
  int          unread_entries;

  // Unstage the entries that planning never read and forget them in the
  // model, so that a later read of one is reported as unknown
  function automatic void drop_unused();
    for (int i = stage_unit.size() - 1; i >= 0; i--)
      if (!entry_used(stage_unit[i], stage_table[i], stage_addr[i])) begin
        forget_entry(stage_unit[i], stage_table[i], stage_addr[i]);
        stage_unit.delete(i);
        stage_table.delete(i);
        stage_addr.delete(i);
        stage_data.delete(i);
        unread_entries++;
      end
    for (int i = image_unit.size() - 1; i >= 0; i--)
      if (!entry_used(image_unit[i], image_table[i], image_addr[i])) begin
        image_unit.delete(i);
        image_table.delete(i);
        image_addr.delete(i);
        image_data.delete(i);
      end
  endfunction

  // Restage every write since the tables were lost (memory BIST)
  function automatic void restage_image();
    int units [$];
    int tables [$];
    int addrs [$];
    logic [63:0] datas [$];
    units = image_unit;
    tables = image_table;
    addrs = image_addr;
    datas = image_data;
    image_unit.delete();
    image_table.delete();
    image_addr.delete();
    image_data.delete();
    foreach (units[i])
      stage(units[i], tables[i], addrs[i], datas[i]);
  endfunction

  // Restage the register tables, which a core reset may clear
  function automatic void restage_registers();
    for (int i = 0; i < image_unit.size(); i++)
      if ((image_unit[i] < LANES && image_table[i] == TABLE_SALT)
          || (image_unit[i] == UNIT_SEQ && image_table[i] != TABLE_RULE)) begin
        stage_unit.push_back(image_unit[i]);
        stage_table.push_back(image_table[i]);
        stage_addr.push_back(image_addr[i]);
        stage_data.push_back(image_data[i]);
      end
  endfunction

  function automatic logic [7:0] lane_bucket(input int lane, input logic [7:0] key [4]);
    return bucket_of(key[0], key[1], key[2], key[3], salt[lane]);
  endfunction

  // Place a signature entry in the bucket its key hashes to
  function automatic void stage_signature(input int lane, input int entry, input logic [7:0] key [4],
                                          input logic [7:0] pattern [12], input logic [11:0] mask,
                                          input logic [7:0] class_id, input int rule, input int prio);
    logic [127:0] word;
    logic [7:0] bucket;
    bucket = lane_bucket(lane, key);
    if (entry_taken[lane][bucket][entry])
      $fatal(1, "signature entry lane %0d bucket %0d entry %0d taken twice", lane, bucket, entry);
    entry_taken[lane][bucket][entry] = 1;
    word = sig_entry(pattern, mask, class_id, 7'(rule), 4'(prio));
    stage(lane, 2 * entry, bucket, word[63:0]);
    stage(lane, 2 * entry + 1, bucket, word[127:64]);
  endfunction

  function automatic void pattern_of(input logic [7:0] bytes [$], output logic [7:0] pattern [12],
                                     output logic [11:0] mask);
    mask = '0;
    for (int j = 0; j < 12; j++) begin
      pattern[j] = (j < bytes.size()) ? bytes[j] : 8'h00;
      if (j < bytes.size())
        mask[j] = 1'b1;
    end
  endfunction

  function automatic void key_of(input logic [7:0] bytes [$], output logic [7:0] key [4]);
    for (int j = 0; j < 4; j++)
      key[j] = bytes[j];
  endfunction

  // Signature of a format: the window starts with key, pattern is compared
  function automatic void stage_format(input int lane, input int entry, input logic [7:0] key_bytes [$],
                                       input logic [7:0] pattern_bytes [$], input logic [7:0] class_id,
                                       input int rule, input int prio);
    logic [7:0] key [4];
    logic [7:0] pattern [12];
    logic [11:0] mask;
    key_of(key_bytes, key);
    pattern_of(pattern_bytes, pattern, mask);
    stage_signature(lane, entry, key, pattern, mask, class_id, rule, prio);
  endfunction

  // Salts, rules, field selections and signatures of ZIP, OLE and PE
  function automatic void stage_formats();
    logic [7:0] sentinel_key [4];
    logic [7:0] sentinel_pattern [12];
    foreach (entry_taken[l, b, e])
      entry_taken[l][b][e] = 0;
    for (int lane = 0; lane < LANES; lane++)
      stage(lane, TABLE_SALT, 0, 64'(LANE_SALT[lane]));

    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_NONE, 64'd0);
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_ZIP, 64'(field_sel_entry(18, 3, 26, 3)));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_OLE, 64'(field_sel_entry(0, 2, 18, 3)));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_PE, 64'(field_sel_entry(0, 3, 0, 0)));
    stage(UNIT_SEQ, TABLE_OPEN, 0, {52'd0, 4'(FIELDS_ZIP), 1'b0, 7'(RULE_NONE)});

    stage(UNIT_SEQ, TABLE_RULE, RULE_NONE, 64'd0);
    stage(UNIT_SEQ, TABLE_RULE, RULE_ZIP, rule_entry(30, 1, 0, 1, 1, 0, 2, 0, FIELDS_ZIP, RULE_ZIP, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PNG, rule_entry(80, 1, 0, 1, 0, 0, 0, 0, FIELDS_NONE, RULE_PNG, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_OLE_HEADER,
          rule_entry(16'h1e, 1, 1, 0, 0, 0, 0, 0, FIELDS_OLE, RULE_OLE_DIRECTORY, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_OLE_DIRECTORY, rule_entry(0, 1, 0, 0, 0, 1, 1, 1, FIELDS_NONE, RULE_NONE, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PE_DOS, rule_entry(16'h3c, 1, 1, 0, 0, 0, 0, 0, FIELDS_PE, RULE_PE_OFFSET, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PE_OFFSET, rule_entry(0, 1, 0, 0, 1, 0, 0, 0, FIELDS_NONE, RULE_NONE, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PE_MAGIC, rule_entry(24, 1, 0, 1, 0, 0, 0, 0, FIELDS_NONE, RULE_NONE, 0));

    stage_format(0, 0, '{8'h50, 8'h4b, 8'h03, 8'h04}, '{8'h50, 8'h4b, 8'h03, 8'h04}, CLASS_ZIP, RULE_ZIP, 4);
    stage_format(1, 0, '{8'h89, 8'h50, 8'h4e, 8'h47}, '{8'h89, 8'h50, 8'h4e, 8'h47}, CLASS_PNG, RULE_PNG, 2);
    stage_format(2, 0, '{8'hd0, 8'hcf, 8'h11, 8'he0},
                 '{8'hd0, 8'hcf, 8'h11, 8'he0, 8'ha1, 8'hb1, 8'h1a, 8'he1}, CLASS_OLE, RULE_OLE_HEADER, 3);
    stage_format(3, 1, '{8'h52, 8'h00, 8'h6f, 8'h00},
                 '{8'h52, 8'h00, 8'h6f, 8'h00, 8'h6f, 8'h00, 8'h74, 8'h00, 8'h20, 8'h00, 8'h45, 8'h00},
                 CLASS_OLE_ROOT, RULE_NONE, 7);
    stage_format(1, 1, '{8'h4d, 8'h5a, 8'h90, 8'h00}, '{8'h4d, 8'h5a}, CLASS_PE_DOS, RULE_PE_DOS, 1);
    stage_format(2, 1, '{8'h50, 8'h45, 8'h00, 8'h00}, '{8'h50, 8'h45, 8'h00, 8'h00}, CLASS_PE, RULE_PE_MAGIC, 5);
    stage_format(3, 0, '{8'h0b, 8'h01, 8'h0e, 8'h00}, '{8'h0b, 8'h01}, CLASS_PE32, RULE_NONE, 6);
    stage_format(0, 1, '{8'h0b, 8'h02, 8'h0e, 8'h00}, '{8'h0b, 8'h02}, CLASS_PE32_PLUS, RULE_NONE, 6);

    // Keep a sentinel in lane 0, RAM 0, bucket 0, where a stray write of
    // cleared staging registers would land
    sentinel_key = '{LANE_SALT[0] ^ rotl8(8'h2f, 1), 8'h2f, 8'h00, 8'h00};
    for (int j = 0; j < 12; j++)
      sentinel_pattern[j] = (j < 4) ? sentinel_key[j] : 8'(8'h30 + j);
    if (lane_bucket(0, sentinel_key) != 0)
      $fatal(1, "sentinel key misses bucket 0");
    stage_signature(0, 0, sentinel_key, sentinel_pattern, 12'hfff, CLASS_SENTINEL, RULE_NONE, 9);
  endfunction

  // Sentinel object, whose root window must keep hitting the sentinel entry
  function automatic ftc_object make_sentinel();
    ftc_object obj;
    obj = new("sentinel");
    obj.fill_random(64);
    obj.data[0] = LANE_SALT[0] ^ rotl8(8'h2f, 1);
    obj.data[1] = 8'h2f;
    obj.data[2] = 8'h00;
    obj.data[3] = 8'h00;
    for (int j = 4; j < 12; j++)
      obj.data[j] = 8'(8'h30 + j);
    obj.add_range(0, 64, 0);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = {8'h00, CLASS_SENTINEL, 7'(RULE_NONE), 5'd0, 4'b0000};
    return obj;
  endfunction

  // ZIP archive whose entries keep a level of probes two lines ahead of
  // the bytes. Level l holds the data of entry l-1 at 64l, the header of
  // entry l right after it, and the child of the data probe at 64l+16.
  // Header bytes 4 to 13 repeat 14 00, so that the child of every data
  // probe starts with the same four bytes and hashes to one bucket.
  function automatic ftc_object make_zip(input int levels, input int phase, input int gap);
    ftc_object obj;
    int sizes [$];
    int header;
    int tail;
    obj = new("zip");
    tail = between(1, 30);
    obj.fill_random(64 * (levels + 1) + tail);
    for (int i = 0; i < levels; i++)
      sizes.push_back(6 + 2 * below(4));
    header = 0;
    for (int i = 0; i <= levels; i++) begin
      int previous;
      int name_extra;
      int name;
      previous = (i == 0) ? 0 : sizes[i - 1];
      header = 64 * i + previous;
      if (i == levels) begin
        obj.put(header, '{8'h50, 8'h4b, 8'h01, 8'h02, 8'h14, 8'h00, 8'h14, 8'h00,
                          8'h14, 8'h00, 8'h14, 8'h00, 8'h14, 8'h00, 8'h14, 8'h00});
        break;
      end
      name_extra = 34 - previous;
      name = between(1, name_extra);
      obj.put(header, '{8'h50, 8'h4b, 8'h03, 8'h04, 8'h14, 8'h00, 8'h14, 8'h00,
                        8'h14, 8'h00, 8'h14, 8'h00, 8'h14, 8'h00});
      obj.put32(header + 18, sizes[i]);
      obj.put32(header + 22, sizes[i]);
      obj.put16(header + 26, 16'(name));
      obj.put16(header + 28, 16'(name_extra - name));
      for (int j = 0; j < name; j++)
        obj.data[header + 30 + j] = 8'(8'h61 + below(26));
      if (i < levels - 1)
        obj.put(64 * (i + 1), '{8'h89, 8'h50, 8'h4e, 8'h47});
      else
        obj.put(64 * (i + 1), '{8'h54, 8'h45, 8'h58, 8'h54});
    end
    obj.cut_segments(phase);

    // Send the tail first, then one level of two lines at a time
    obj.add_range(64 * (levels + 1), obj.length(), 0);
    for (int level = 0; level <= levels; level++)
      obj.add_range(64 * level, 64 * level + 64, level + 1);
    obj.finish();
    obj.group_gap = gap;
    return obj;
  endfunction

  // OLE compound file with its directory in sector dir_sector
  function automatic ftc_object make_ole(input int dir_sector, input int phase, input bit reverse);
    ftc_object obj;
    int directory;
    int cut;
    obj = new("ole");
    directory = (dir_sector + 1) * 512;
    obj.fill_random(directory + 128);
    obj.put(0, '{8'hd0, 8'hcf, 8'h11, 8'he0, 8'ha1, 8'hb1, 8'h1a, 8'he1});
    for (int i = 8; i < 24; i++)
      obj.data[i] = 8'h00;
    obj.put(24, '{8'h3e, 8'h00, 8'h03, 8'h00, 8'hfe, 8'hff, 8'h09, 8'h00, 8'h06, 8'h00});
    obj.put32(16'h2c, 1);
    obj.put32(16'h30, dir_sector);
    obj.put(directory, '{8'h52, 8'h00, 8'h6f, 8'h00, 8'h6f, 8'h00, 8'h74, 8'h00, 8'h20, 8'h00, 8'h45, 8'h00,
                         8'h6e, 8'h00, 8'h74, 8'h00, 8'h72, 8'h00, 8'h79, 8'h00, 8'h00, 8'h00});
    obj.cut_segments(phase);
    cut = (obj.cuts.size() > 0) ? obj.cuts[0] : obj.length();

    // Send the second segment ahead of the first when asked
    if (reverse) begin
      obj.add_range(cut, obj.length(), 0);
      obj.add_range(0, cut, 0);
    end else begin
      obj.add_range(0, obj.length(), 0);
    end
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 4);
    obj.finish();
    obj.expected_resent = 5;
    return obj;
  endfunction

  // PE image with its header at e_lfanew
  function automatic ftc_object make_pe(input int lfanew, input bit plus, input int phase, input bit reverse);
    ftc_object obj;
    int cut;
    obj = new("pe");
    obj.fill_random(lfanew + 192);
    obj.put(0, '{8'h4d, 8'h5a, 8'h90, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00,
                 8'hff, 8'hff, 8'h00, 8'h00});
    obj.put32(16'h3c, lfanew);
    obj.put(lfanew, '{8'h50, 8'h45, 8'h00, 8'h00, 8'h4c, 8'h01, 8'h03, 8'h00});
    obj.put(lfanew + 20, '{8'he0, 8'h00, 8'h02, 8'h01, 8'h0b, plus ? 8'h02 : 8'h01, 8'h0e, 8'h00});
    obj.cut_segments(phase);
    cut = (obj.cuts.size() > 0) ? obj.cuts[0] : obj.length();
    if (reverse) begin
      obj.add_range(cut, obj.length(), 0);
      obj.add_range(0, cut, 0);
    end else begin
      obj.add_range(0, obj.length(), 0);
    end
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 4);
    obj.finish();
    obj.expected_resent = 8;
    return obj;
  endfunction

  // PE image with its header at 0x80, cut off after the optional header's magic
  function automatic ftc_object make_pe_cut(input int size);
    ftc_object obj;
    obj = make_pe(16'h80, chance(50), 0, 0);
    obj.name = "pe_cut";
    obj.data = new[size](obj.data);
    obj.beats.delete();
    obj.add_range(0, size, 0);
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 4);
    obj.finish();
    return obj;
  endfunction

  // Short object with no signature at its start
  function automatic ftc_object make_plain(input int size);
    ftc_object obj;
    obj = new("plain");
    obj.fill_random(size);
    if (size >= 4)
      obj.put(0, '{8'h54, 8'h45, 8'h58, 8'h54});
    obj.add_range(0, size, 0);
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 2);
    obj.finish();
    return obj;
  endfunction

  // Mixed objects for runs other than the workload
  function automatic ftc_object make_mixed();
    int pick;
    pick = below(10);
    if (pick < 4)
      return make_zip(between(1, 4), below(1460), between(0, 30));
    if (pick < 6)
      return make_ole(below(2), below(1460), chance(50));
    if (pick < 8)
      return make_pe(64 * between(2, 4), chance(50), below(1460), chance(50));
    return make_plain(between(1, 120));
  endfunction

  // Plan objects against the staged tables, stage the clears they need and
  // drop the staged entries that none of them reads
  function automatic void plan(input ftc_object objects [$]);
    foreach (objects[i]) begin
      ftc_expect outcome;
      outcome = new;
      outcome.data = objects[i].data;
      outcome.evaluate(1);
    end
    stage_clears();
    drop_unused();
  endfunction

  // Directed cases

  function automatic logic [31:0] hand(input logic [7:0] class_id, input int rule, input int step,
                                       input bit limit, input bit truncated);
    return {8'h00, class_id, 7'(rule), 5'(step), 1'b0, 1'b0, limit, truncated};
  endfunction

  function automatic void stage_key(input int lane, input int entry, input string text, input logic [7:0] class_id,
                                    input int rule, input int prio);
    logic [7:0] bytes [$];
    for (int i = 0; i < 4; i++)
      bytes.push_back(text[i]);
    stage_format(lane, entry, bytes, bytes, class_id, rule, prio);
  endfunction

  function automatic void put_text(input ftc_object obj, input int offset, input string text);
    for (int i = 0; i < text.len(); i++)
      obj.data[offset + i] = text[i];
  endfunction

  // Rules and signatures of the directed cases
  function automatic void stage_directed();
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_FAN, 64'(field_sel_entry(8, 1, 0, 0)));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_PICK, 64'(field_sel_entry(36, 1, 0, 0)));
    stage(UNIT_SEQ, TABLE_RULE, RULE_FAN_ROOT, rule_entry(64, 1, 0, 1, 1, 0, 0, 0, FIELDS_FAN, RULE_FAN_ROOT, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_FAN_LEFT, rule_entry(176, 1, 0, 1, 1, 0, 0, 0, FIELDS_NONE, RULE_FAN_LEFT, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_FAN_RIGHT, rule_entry(196, 1, 0, 1, 1, 0, 0, 0, FIELDS_NONE, RULE_FAN_RIGHT, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_FAN_LEAF, rule_entry(2000, 1, 0, 1, 0, 0, 0, 0, FIELDS_NONE, RULE_FAN_LEAF, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_JUMP, rule_entry(1440, 1, 0, 0, 0, 0, 0, 0, FIELDS_ZIP, RULE_JUMP, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_CHAIN, rule_entry(32, 1, 0, 1, 0, 0, 0, 0, FIELDS_NONE, RULE_CHAIN, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PICK, rule_entry(0, 1, 1, 0, 0, 0, 0, 0, FIELDS_PICK, RULE_PICK_FIELD, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PICK_FIELD, rule_entry(0, 1, 0, 0, 1, 0, 0, 0, FIELDS_NONE, RULE_NONE, 0));
    stage_key(1, 0, "FAN0", 8'h60, RULE_FAN_ROOT, 1);
    stage_key(2, 0, "FAN1", 8'h61, RULE_FAN_LEFT, 1);
    stage_key(3, 0, "FAN2", 8'h62, RULE_FAN_RIGHT, 1);
    stage_key(0, 0, "GRP0", 8'h63, RULE_FAN_LEAF, 2);
    stage_key(1, 0, "GRP1", 8'h64, RULE_FAN_LEAF, 2);
    stage_key(2, 0, "GRP2", 8'h65, RULE_FAN_LEAF, 2);
    stage_key(3, 0, "GRP3", 8'h66, RULE_FAN_LEAF, 2);
    stage_key(2, 1, "SEG0", 8'h68, RULE_JUMP, 1);
    stage_key(0, 1, "CHN!", 8'h6c, RULE_CHAIN, 1);
    stage_key(1, 1, "OLDX", 8'h6a, RULE_PICK, 1);
    stage_key(3, 1, "HITY", 8'h6b, RULE_NONE, 3);
  endfunction

  // Four probes of one object wait for line 9 together. With left_late the
  // first child of FAN1 lies at 340 instead of 264 and waits for lines 10
  // to 12, so line 9 finds three of the four ready. That one is the first
  // probe created after its parent freed pending slot 0, so it is the
  // check's slot 0 and the three ready ones are slots 1 to 3.
  function automatic ftc_object make_fan(input bit left_late = 0);
    ftc_object obj;
    obj = new(left_late ? "fan_left_late" : "fan");
    obj.fill_random(400);
    put_text(obj, 0, "FAN0");
    obj.put32(18, 16);
    put_text(obj, 64, "FAN2");
    obj.data[72] = 8'd12;
    put_text(obj, 80, "FAN1");
    obj.data[88] = left_late ? 8'd84 : 8'd8;
    put_text(obj, 256, "GRP0");
    put_text(obj, 260, "GRP1");
    put_text(obj, left_late ? 340 : 264, "GRP2");
    put_text(obj, 272, "GRP3");
    for (int line = 0; line < obj.line_count(); line++)
      if (line != 4 && line != 5 && line != 6 && line != 7 && line < 10)
        obj.add_line(line, line);
    for (int line = 4; line < 8; line++)
      obj.add_line(line, 10);
    for (int line = 10; line < obj.line_count(); line++)
      obj.add_line(line, 10);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h66, RULE_FAN_LEAF, 10, 0, 1);
    return obj;
  endfunction

  // ZIP header across the first segment's end, at line 45
  function automatic ftc_object make_segment_case();
    ftc_object obj;
    obj = new("segment");
    obj.fill_random(1600);
    put_text(obj, 0, "SEG0");
    obj.put(1440, '{8'h50, 8'h4b, 8'h03, 8'h04, 8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    obj.put32(1440 + 18, 20);
    obj.put32(1440 + 22, 20);
    obj.put16(1440 + 26, 16'd6);
    obj.put16(1440 + 28, 16'd4);
    put_text(obj, 1480, "TEXT");
    obj.put(1500, '{8'h50, 8'h4b, 8'h01, 8'h02});
    obj.cut_segments(0);

    // Root lines, then line 45 in its two pieces, then line 48 ahead of 47
    obj.add_range(0, 64, 0);
    obj.add_range(1440, 1460, 1);
    obj.add_range(1460, 1472, 2);
    obj.add_line(46, 3);
    obj.add_line(48, 4);
    obj.add_line(47, 5);
    obj.add_range(64, 1440, 6);
    obj.add_range(1568, 1600, 6);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(CLASS_ZIP, RULE_ZIP, 3, 0, 0);
    return obj;
  endfunction

  // Ranking case: two entries hit the root window
  function automatic ftc_object make_rank_case(input int index, input int lane_a, input int entry_a, input int prio_a,
                                               input int align_a, input logic [7:0] class_a, input int lane_b,
                                               input int entry_b, input int prio_b, input int align_b,
                                               input logic [7:0] class_b, input logic [7:0] winner);
    ftc_object obj;
    logic [7:0] key [4];
    logic [7:0] pattern [12];
    obj = new($sformatf("rank%0d", index));
    obj.fill_random(64);
    put_text(obj, 0, $sformatf("RNK%0d", index));
    for (int i = 0; i < 4; i++)
      key[i] = obj.data[i];
    for (int j = 0; j < 12; j++)
      pattern[j] = obj.data[align_a + j];
    stage_signature(lane_a, entry_a, key, pattern, 12'h0ff, class_a, RULE_NONE, prio_a);
    for (int j = 0; j < 12; j++)
      pattern[j] = obj.data[align_b + j];
    stage_signature(lane_b, entry_b, key, pattern, 12'h0ff, class_b, RULE_NONE, prio_b);
    obj.add_range(0, 64, 0);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(winner, RULE_NONE, 0, 0, 0);
    return obj;
  endfunction

  // PE whose header offset lies past the end
  function automatic ftc_object make_pe_far();
    ftc_object obj;
    obj = make_pe(16'h800, 0, 0, 0);
    obj.name = "pe_far";
    obj.data = new[1024](obj.data);
    obj.beats.delete();
    obj.add_range(0, 1024, 0);
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 4);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(CLASS_PE_DOS, RULE_PE_DOS, 2, 0, 1);
    return obj;
  endfunction

  // ZIP entry whose next header lies past 2^20
  function automatic ftc_object make_zip_wrap();
    ftc_object obj;
    obj = new("zip_wrap");
    obj.fill_random(96);
    obj.put(0, '{8'h50, 8'h4b, 8'h03, 8'h04, 8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    obj.put32(18, 32'h000ffff0);
    obj.put32(22, 32'h000ffff0);
    obj.put16(26, 16'd2);
    obj.put16(28, 16'd0);
    put_text(obj, 32, "TEXT");
    obj.add_range(0, 96, 0);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(CLASS_ZIP, RULE_ZIP, 1, 0, 1);
    return obj;
  endfunction

  // Forty windows in a row that each point to the next
  function automatic ftc_object make_chain();
    ftc_object obj;
    obj = new("chain");
    obj.fill_random(40 * 32 + 48);
    for (int i = 0; i < 41; i++)
      put_text(obj, 32 * i, "CHN!");
    obj.add_range(0, obj.length(), 0);
    foreach (obj.beats[i])
      obj.beats[i].group = 16'(i / 4);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h6c, RULE_CHAIN, 31, 1, 0);
    return obj;
  endfunction

  // Same first line, different second line: a field probe at 0 reads
  // window byte 36, which places the last probe
  function automatic ftc_object make_reuse(input bit newer);
    ftc_object obj;
    obj = new(newer ? "reuse_new" : "reuse_old");
    obj.fill_random(64);
    for (int i = 0; i < 32; i++)
      obj.data[i] = 8'(i * 7 + 3);
    put_text(obj, 0, "OLDX");
    put_text(obj, 16, "HITY");
    obj.data[36] = newer ? 8'h10 : 8'h60;
    obj.add_line(0, 0);
    obj.add_line(1, 1);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = newer ? hand(8'h6b, RULE_NONE, 2, 0, 0) : hand(8'h6a, RULE_PICK, 2, 0, 1);
    return obj;
  endfunction

  // PE opened on line 5 and closed on line 8, with line 9 among the first
  function automatic ftc_object make_pe_out_of_order();
    ftc_object obj;
    obj = make_pe(16'h80, 0, 0, 0);
    obj.name = "pe_out_of_order";
    obj.beats.delete();
    obj.add_line(5, 0);
    obj.add_line(9, 1);
    for (int line = 0; line < 5; line++)
      obj.add_line(line, 2);
    obj.add_line(6, 3);
    obj.add_line(7, 3);
    obj.add_line(8, 4);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(CLASS_PE32, RULE_NONE, 3, 0, 0);
    return obj;
  endfunction

  // Object closed by a one-byte beat in its middle
  function automatic ftc_object make_close_in_middle();
    ftc_object obj;
    obj = make_plain(100);
    obj.name = "close_in_middle";
    obj.beats.delete();
    obj.add_range(0, 32, 0);
    obj.add_range(64, 100, 1);
    obj.add_range(33, 64, 2);
    obj.add_range(32, 33, 3);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h00, RULE_NONE, 0, 0, 0);
    return obj;
  endfunction

  // Short object on one beat that carries both flags
  function automatic ftc_object make_single(input int size);
    ftc_object obj;
    obj = make_plain(size);
    obj.name = "single";
    obj.hand_check = 1;
    obj.hand_report = hand(8'h00, RULE_NONE, 0, 0, 1);
    return obj;
  endfunction

  // Counterexamples of the model checks

  // Salts, the open rule, rules, field selections and signatures of the
  // model cases, without the formats
  function automatic void stage_model_cases();
    for (int lane = 0; lane < LANES; lane++)
      stage(lane, TABLE_SALT, 0, 64'(LANE_SALT[lane]));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_NONE, 64'd0);
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_ZIP, 64'(field_sel_entry(18, 3, 26, 3)));
    stage(UNIT_SEQ, TABLE_OPEN, 0, {52'd0, 4'(FIELDS_ZIP), 1'b0, 7'(RULE_NONE)});
    stage(UNIT_SEQ, TABLE_RULE, RULE_NONE, 64'd0);
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_PAIR, 64'(field_sel_entry(8, 1, 0, 0)));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_FAR, 64'(field_sel_entry(40, 3, 0, 0)));
    stage(UNIT_SEQ, TABLE_FIELD_SEL, FIELDS_HELD, 64'(field_sel_entry(40, 1, 0, 0)));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PAIR_ROOT, rule_entry(576, 1, 1, 0, 1, 0, 0, 0, FIELDS_PAIR, RULE_PAIR_SPLIT, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_PAIR_SPLIT, rule_entry(0, 1, 1, 0, 1, 0, 0, 0, FIELDS_FAR, RULE_NONE, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_HELD_ROOT, rule_entry(0, 1, 1, 0, 0, 0, 0, 0, FIELDS_HELD, RULE_HELD_SPLIT, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_HELD_SPLIT, rule_entry(96, 1, 1, 0, 1, 0, 0, 0, FIELDS_HELD, RULE_HELD_RIGHT, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_HELD_RIGHT, rule_entry(209, 1, 1, 0, 1, 0, 0, 0, FIELDS_NONE, RULE_NONE, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_HELD_LEFT, rule_entry(17, 1, 1, 0, 1, 0, 0, 0, FIELDS_NONE, RULE_NONE, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_STEP_ROOT, rule_entry(64, 1, 0, 0, 1, 0, 0, 0, FIELDS_NONE, RULE_NONE, 1));
    stage(UNIT_SEQ, TABLE_RULE, RULE_STEP_LEAF, rule_entry(128, 1, 1, 1, 0, 0, 0, 0, FIELDS_NONE, RULE_NONE, 0));
    stage(UNIT_SEQ, TABLE_RULE, RULE_LATE_ROOT, rule_entry(40, 1, 1, 0, 0, 0, 0, 0, FIELDS_NONE, RULE_NONE, 0));
    stage_key(2, 1, "PAIR", 8'h88, RULE_PAIR_ROOT, 1);
    stage_key(3, 0, "HLDA", 8'h8a, RULE_HELD_ROOT, 1);
    stage_key(1, 1, "HLDB", 8'h8b, RULE_HELD_LEFT, 1);
    stage_key(0, 1, "STEP", 8'h85, RULE_STEP_ROOT, 1);
    stage_key(2, 0, "STLO", 8'h83, RULE_STEP_LEAF, 2);
    stage_key(3, 1, "STHI", 8'h84, RULE_STEP_LEAF, 3);
    stage_key(1, 0, "LATE", 8'h8c, RULE_LATE_ROOT, 1);
  endfunction

  // Plain object of the given lines sent in the given line order
  function automatic ftc_object make_lines(input string name, input int lines, input int order [$]);
    ftc_object obj;
    obj = make_plain(32 * lines);
    obj.name = name;
    obj.beats.delete();
    foreach (order[i])
      obj.add_line(order[i], i);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h00, RULE_NONE, 0, 0, 0);
    return obj;
  endfunction

  // Plain object that opens on line 2 and closes on lines 0 and 1
  function automatic ftc_object make_late_start(input string name, input int lines);
    int order [$];
    for (int line = 2; line < lines; line++)
      order.push_back(line);
    order.push_back(0);
    order.push_back(1);
    return make_lines(name, lines, order);
  endfunction

  // Open probe at 0 hits PAIR and makes an F probe at 576, which makes an
  // F probe at 24 and an S probe at 0. The second S probe at 0 reads a
  // 4-byte field of 0x00ffffff, so its own child overflows.
  function automatic ftc_object make_pair();
    ftc_object obj;
    obj = new("pair");
    obj.fill_random(640);
    put_text(obj, 0, "PAIR");
    obj.put32(18, 0);
    obj.put32(40, 32'h00ff_ffff);
    obj.data[584] = 8'd24;
    for (int line = 0; line < 20; line++)
      obj.add_line(line, line);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h88, RULE_PAIR_ROOT, 3, 0, 1);
    obj.expect_fetches = 2;
    return obj;
  endfunction

  // Four probes with three-line windows on lines 0 to 11, each missing its
  // last line: S at 17, F at 113, S at 209 and F at 305, made by an F probe
  // at 0, an F probe at 192 and an S probe at 96 (HLDB). Lines 2, 5, 8 and
  // 11 go first so that four later beats evict them, and line 10 arrives in
  // two halves, the second of which closes the object without a new slot.
  function automatic ftc_object make_held();
    ftc_object obj;
    int order [$];
    obj = new("held");
    obj.fill_random(384);
    put_text(obj, 0, "HLDA");
    obj.data[40] = 8'd96;
    put_text(obj, 96, "HLDB");
    obj.data[136] = 8'd96;
    obj.data[232] = 8'd96;
    order = '{2, 5, 8, 11, 0, 1, 3, 4, 6, 7, 9};
    foreach (order[i])
      obj.add_line(order[i], i);
    obj.add_range(320, 336, 11);
    obj.add_range(336, 352, 12);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h8b, RULE_HELD_LEFT, 7, 0, 0);
    obj.expect_fetches = 4;
    return obj;
  endfunction

  // Open probe at 0 (STEP) makes S probes at 64 and q, q = 80 when both
  // wait for line 3, else 128 for lines 4 and 5. Both hit, one at priority 2
  // and one at 3, and each makes an F probe 128 bytes on.
  function automatic ftc_object make_step(input bit same_line, input bit high_first);
    ftc_object obj;
    int q_offset;
    int order [$];
    obj = new("step");
    obj.fill_random(320);
    q_offset = same_line ? 80 : 128;
    put_text(obj, 0, "STEP");
    obj.put32(18, q_offset - 64);
    put_text(obj, 64, high_first ? "STHI" : "STLO");
    put_text(obj, q_offset, high_first ? "STLO" : "STHI");
    if (same_line)
      order = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    else
      order = '{0, 1, 2, 4, 3, 5, 6, 7, 8, 9};
    foreach (order[i])
      obj.add_line(order[i], i);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h84, RULE_STEP_LEAF, 4, 0, 0);
    return obj;
  endfunction

  // Open probe at 0 (LATE) makes an F probe at 40, which needs lines 1 and 2
  function automatic ftc_object make_late_child();
    ftc_object obj;
    obj = new("late_child");
    obj.fill_random(96);
    put_text(obj, 0, "LATE");
    for (int line = 0; line < 3; line++)
      obj.add_line(line, line);
    obj.finish();
    obj.hand_check = 1;
    obj.hand_report = hand(8'h8c, RULE_LATE_ROOT, 1, 0, 0);
    obj.expect_fetches = 0;
    return obj;
  endfunction

endpackage
