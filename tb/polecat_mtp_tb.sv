`timescale 1ns / 1ps

module polecat_mtp_tb;

  import polecat_pkg::*;

  localparam int LATENCY_LIMIT = 72;
  localparam int EVENT_INTERVAL = TERMS_PER_ENGINE + 4;
  localparam int RATE_SPACING_ABOVE = 3;
  localparam int RATE_SPACING_BELOW = 2;
  localparam int RATE_CROSSINGS = 32;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int QUIET_CYCLES = 100;
  localparam int STOP_LEAD = 12;
  localparam int STATUS_POLLS = 8;
  localparam string CASE_DIR = "tests/cases/";
  localparam logic [31:0] SATURATED = 32'h4;
  localparam int CLEAR_SWEEP = 96;

  typedef struct packed {
    logic [11:0] crossing;
    logic [63:0] data;
  } segment_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
  } register_entry_t;

  typedef struct {
    logic [11:0] crossing;
    logic [3:0][63:0] words;
  } record_t;

  // clocks
  real clk_period = 0.926;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // block inputs, driven from time 0
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [7:0] seg_valid = '0;
  logic [511:0] seg_data = '0;
  logic [95:0] seg_crossing = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [33:0] scan_in = '0;

  // block outputs
  logic cand_valid;
  logic cand_last;
  logic [63:0] cand_data;
  logic [11:0] cand_crossing;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [33:0] scan_out;

  polecat_mtp dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_crossing(seg_crossing),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .cand_crossing(cand_crossing),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.926;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // edge counts and reset state
  longint clk_edges = 0;
  longint reg_edges = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_judged = 1'b0;
  bit reg_judged = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 1) begin
        core_judged <= 1'b1;
      end
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    if (!reg_rst_n) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (reg_reset_edges >= 1) begin
        reg_judged <= 1'b1;
      end
    end else begin
      reg_reset_edges <= 0;
    end
  end

  // results
  string test_name;
  int error_count = 0;
  int records_checked = 0;
  longint max_latency = -1;

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", clk_edges, message);
  endfunction

  task automatic abort(string message);
    $display("BENCH FAIL %s", message);
    fail(message);
    $finish;
  endtask

  // register model
  logic [31:0] model_registers[int];

  function automatic int tile_key(int tile, logic [11:0] offset);
    return ((tile + 1) << 12) | int'(offset);
  endfunction

  function automatic bit is_tile_constant(logic [11:0] offset);
    return (offset <= TILE_CURVATURE_2) || (offset >= TILE_TABLE_BASE && offset < TILE_TABLE_BASE + 12'd48);
  endfunction

  function automatic logic [31:0] tile_mask(logic [11:0] offset);
    if (offset == TILE_CUT) begin
      return 32'h000F_FFFF;
    end
    if (is_tile_constant(offset)) begin
      return 32'h0000_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] top_mask(logic [11:0] offset);
    case (offset)
      TOP_CONTROL: return 32'h0000_0001;
      TOP_CHIP_NUMBER: return 32'h0000_0003;
      TOP_DUPLICATE_WINDOW: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit model_running();
    return model_registers[int'(TOP_CONTROL)][0];
  endfunction

  function automatic void model_reset();
    model_registers.delete();
    model_registers[int'(TOP_CONTROL)] = 32'h0;
    model_registers[int'(TOP_CHIP_NUMBER)] = 32'h0;
    model_registers[int'(TOP_DUPLICATE_WINDOW)] = {16'h0, DEFAULT_MOMENTUM_WINDOW, DEFAULT_POSITION_WINDOW};
    model_registers[int'(TOP_STATUS)] = 32'h0;
    for (int offset = TOP_CROSSINGS; offset <= TOP_FLAGGED_RECORDS; offset++) begin
      model_registers[offset] = 32'h0;
    end
    model_registers[int'(TOP_IDENTITY)] = IDENTITY_VALUE;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      model_registers[tile_key(tile, TILE_CUT)] = 32'(DEFAULT_CUT);
      model_registers[tile_key(tile, TILE_FRACTION)] = 32'(DEFAULT_FRACTION);
      model_registers[tile_key(tile, TILE_SLOPE_SCALE)] = 32'(DEFAULT_SLOPE_SCALE);
      model_registers[tile_key(tile, TILE_MOMENTUM_SCALE)] = 32'(DEFAULT_MOMENTUM_SCALE);
      model_registers[tile_key(tile, TILE_CURVATURE_0)] = 32'h0;
      model_registers[tile_key(tile, TILE_CURVATURE_1)] = 32'h0;
      model_registers[tile_key(tile, TILE_CURVATURE_2)] = 32'h0;
      for (int offset = TILE_STATUS; offset <= TILE_EXTRA_SEGMENTS; offset++) begin
        model_registers[tile_key(tile, 12'(offset))] = 32'h0;
      end
      for (int entry = 0; entry < 48; entry++) begin
        model_registers[tile_key(tile, TILE_TABLE_BASE + 12'(entry))] = 32'(DEFAULT_WEIGHT);
      end
    end
  endfunction

  function automatic void model_tile_write(int tile, logic [11:0] offset, logic [31:0] data);
    int status_key = tile_key(tile, TILE_STATUS);
    if (is_tile_constant(offset)) begin
      if (model_running()) begin
        model_registers[status_key] = model_registers[status_key] | 32'h1;
      end else begin
        model_registers[tile_key(tile, offset)] = data & tile_mask(offset);
      end
    end else if (offset == TILE_STATUS) begin
      model_registers[status_key] = model_registers[status_key] & ~(data & 32'h5);
    end
  endfunction

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    logic [3:0] region = address[15:12];
    logic [11:0] offset = address[11:0];
    if (region == REGION_TOP) begin
      if (offset == TOP_CONTROL) begin
        model_registers[int'(TOP_CONTROL)] = data & 32'h1;
      end else if (offset == TOP_CHIP_NUMBER || offset == TOP_DUPLICATE_WINDOW) begin
        if (model_running()) begin
          model_registers[int'(TOP_STATUS)] = 32'h1;
        end else begin
          model_registers[int'(offset)] = data & top_mask(offset);
        end
      end else if (offset == TOP_STATUS && data[0]) begin
        model_registers[int'(TOP_STATUS)] = 32'h0;
      end
    end else if (region >= 4'd1 && region <= 4'd8) begin
      model_tile_write(int'(region) - 1, offset, data);
    end else if (region == REGION_BROADCAST) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        model_tile_write(tile, offset, data);
      end
    end
  endfunction

  // read value while no crossing is in flight
  function automatic logic [31:0] model_read(logic [15:0] address);
    logic [31:0] value = 32'h0;
    if (address[15:12] <= 4'd8 && model_registers.exists(int'(address))) begin
      value = model_registers[int'(address)];
    end
    if (address == {REGION_TOP, TOP_STATUS}) begin
      value = value | {30'h0, model_running(), 1'b0};
    end
    return value;
  endfunction

  // register port
  bit port_busy = 1'b0;
  bit access_pending = 1'b0;
  int access_wait = 0;
  logic [15:0] access_address = '0;
  bit announce_ack = 1'b0;
  bit run_acknowledged = 1'b0;
  realtime stimulus_start = 0.0;
  realtime stimulus_end = 0.0;
  longint access_edges = 0;
  longint ack_edge = 0;

  always @(negedge reg_clk) begin
    if (access_pending) begin
      access_wait++;
      if (access_wait > ACCESS_TIMEOUT) begin
        abort($sformatf("register access to %04h not completed after %0d reg_clk cycles", access_address, ACCESS_TIMEOUT));
      end
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    wait (!port_busy);
    port_busy = 1'b1;
    @(negedge reg_clk);
    access_address = address;
    access_wait = 0;
    access_pending = 1'b1;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    access_edges = reg_edges;
    wait (reg_ack === 1'b1);
    if (announce_ack) begin
      announce_ack = 1'b0;
      run_acknowledged = 1'b1;
    end

    // rdata is taken half a cycle after the acknowledge to stay clear of its edge
    @(negedge reg_clk);
    ack_edge = reg_edges;
    access_edges = reg_edges - access_edges;
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait (reg_ack === 1'b0);
    access_pending = 1'b0;
    if (write) begin
      if (read_data !== 32'h0) begin
        fail($sformatf("write to %04h returned read data %08h", address, read_data));
      end
      model_write(address, data);
    end
    port_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %04h read %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic check_model(input logic [15:0] address);
    check_register(address, model_read(address));
  endtask

  // register port protocol
  logic [31:0] held_rdata = '0;
  bit ack_was_high = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      assert (!$isunknown(reg_ack)) else fail("reg_ack unknown");
      if (!reg_rst_n && reg_reset_edges > 0) begin
        assert (reg_ack === 1'b0) else fail("reg_ack high during the register port reset");
      end
      if (reg_ack === 1'b1) begin
        assert (!$isunknown(reg_rdata)) else fail("reg_rdata unknown while reg_ack is high");
        if (ack_was_high) begin
          assert (reg_rdata === held_rdata) else fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", held_rdata, reg_rdata));
        end
        held_rdata = reg_rdata;
      end
      ack_was_high = (reg_ack === 1'b1);
    end
  end

  always @(posedge reg_ack) begin
    if (reg_judged && reg_rst_n) begin
      assert (reg_req === 1'b1) else fail("reg_ack rose without reg_req");
      assert (rst_n || core_reset_edges < 2) else fail("reg_ack rose while the core is in reset");
    end
  end

  always @(negedge reg_ack) begin
    if (reg_judged && reg_rst_n) begin
      assert (reg_req === 1'b0) else fail("reg_ack fell while reg_req is still high");
    end
  end

  // case files
  string file_lines[$];
  register_entry_t parsed_registers[$];
  register_entry_t case_config[$];
  register_entry_t case_counters[$];
  segment_t case_segments[longint];
  record_t case_records[$];

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) begin
      first++;
    end
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t")) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return text.substr(first, last);
  endfunction

  function automatic bit case_exists(string name);
    int handle = $fopen({CASE_DIR, name, ".seg"}, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_file(input string path, input bit may_be_empty);
    int handle;
    string line;
    file_lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("case file %s is missing", path));
    end
    while ($fgets(line, handle) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      file_lines.push_back(line);
    end
    $fclose(handle);
    if (file_lines.size() == 0 && !may_be_empty) begin
      abort($sformatf("case file %s holds no data", path));
    end
  endtask

  // line fields, checked for digits and width
  string fields[$];

  function automatic void split_fields(string line);
    string field = "";
    fields.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") begin
        if (field.len() > 0) begin
          fields.push_back(field);
        end
        field = "";
      end else begin
        field = {field, string'(line[i])};
      end
    end
    if (field.len() > 0) begin
      fields.push_back(field);
    end
  endfunction

  function automatic bit is_hex(string field, int digits);
    if (field.len() != digits) begin
      return 1'b0;
    end
    for (int i = 0; i < field.len(); i++) begin
      if (!((field[i] >= "0" && field[i] <= "9") || (field[i] >= "a" && field[i] <= "f") || (field[i] >= "A" && field[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_decimal(string field);
    if (field.len() == 0 || field.len() > 9) begin
      return 1'b0;
    end
    for (int i = 0; i < field.len(); i++) begin
      if (field[i] < "0" || field[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_register_file(input string path, input bit may_be_empty);
    logic [15:0] address;
    logic [31:0] data;
    read_case_file(path, may_be_empty);
    parsed_registers.delete();
    foreach (file_lines[i]) begin
      split_fields(file_lines[i]);
      if (fields.size() != 2 || !is_hex(fields[0], 4) || !is_hex(fields[1], 8)) begin
        abort($sformatf("%s: cannot parse \"%s\"", path, file_lines[i]));
      end
      void'($sscanf(fields[0], "%h", address));
      void'($sscanf(fields[1], "%h", data));
      parsed_registers.push_back('{address, data});
    end
  endtask

  task automatic read_segment_file(input string path);
    int cycle;
    int sector;
    logic [11:0] crossing;
    logic [63:0] data;
    longint key;
    longint previous_key = -1;
    read_case_file(path, 1'b0);
    case_segments.delete();
    foreach (file_lines[i]) begin
      split_fields(file_lines[i]);
      if (fields.size() != 4 || !is_decimal(fields[0]) || !is_decimal(fields[1]) || !is_hex(fields[2], 3) || !is_hex(fields[3], 16)) begin
        abort($sformatf("%s: cannot parse \"%s\"", path, file_lines[i]));
      end
      void'($sscanf(fields[0], "%d", cycle));
      void'($sscanf(fields[1], "%d", sector));
      void'($sscanf(fields[2], "%h", crossing));
      void'($sscanf(fields[3], "%h", data));
      if (sector >= NUM_TILES) begin
        abort($sformatf("%s: sector out of range in \"%s\"", path, file_lines[i]));
      end
      key = longint'(cycle) * NUM_TILES + sector;
      if (key <= previous_key) begin
        abort($sformatf("%s: \"%s\" is out of order or repeats a sector's cycle", path, file_lines[i]));
      end
      previous_key = key;
      case_segments[key] = '{crossing, data};
    end
  endtask

  task automatic read_record_file(input string path);
    record_t record;
    logic [63:0] word;
    read_case_file(path, 1'b1);
    case_records.delete();
    foreach (file_lines[i]) begin
      split_fields(file_lines[i]);
      if (fields.size() != 5 || !is_hex(fields[0], 3)) begin
        abort($sformatf("%s: cannot parse \"%s\"", path, file_lines[i]));
      end
      void'($sscanf(fields[0], "%h", record.crossing));
      for (int index = 0; index < 4; index++) begin
        if (!is_hex(fields[index + 1], 16)) begin
          abort($sformatf("%s: cannot parse \"%s\"", path, file_lines[i]));
        end
        void'($sscanf(fields[index + 1], "%h", word));
        record.words[index] = word;
      end
      case_records.push_back(record);
    end
  endtask

  task automatic load_case(input string name);
    read_register_file({CASE_DIR, name, ".cfg"}, 1'b1);
    case_config = parsed_registers;
    read_register_file({CASE_DIR, name, ".cnt"}, 1'b0);
    case_counters = parsed_registers;
    read_segment_file({CASE_DIR, name, ".seg"});
    read_record_file({CASE_DIR, name, ".exp"});
  endtask

  task automatic apply_config();
    foreach (case_config[i]) begin
      write_register(case_config[i].address, case_config[i].data);
    end
  endtask

  // counts of the cases already played since the last reset
  longint counter_base[int];

  function automatic bit is_counter(logic [15:0] address);
    logic [3:0] region = address[15:12];
    logic [11:0] offset = address[11:0];
    return (region == REGION_TOP && offset >= TOP_CROSSINGS && offset <= TOP_FLAGGED_RECORDS)
        || (region >= 4'd1 && region <= 4'd8 && offset >= TILE_EVENTS && offset <= TILE_EXTRA_SEGMENTS);
  endfunction

  function automatic bit is_tile_status(logic [15:0] address);
    return address[15:12] >= 4'd1 && address[15:12] <= 4'd8 && address[11:0] == TILE_STATUS;
  endfunction

  // the saturation flag of an earlier case stays set until a clear or the core reset
  function automatic longint expected_count(register_entry_t entry, int repeats);
    longint expected = entry.data;
    if (is_tile_status(entry.address)) begin
      expected = expected | model_read(entry.address);
    end
    if (is_counter(entry.address)) begin
      expected = expected * repeats;
      if (counter_base.exists(int'(entry.address))) begin
        expected = expected + counter_base[int'(entry.address)];
      end
      if (expected > 64'hFFFF) begin
        expected = 64'hFFFF;
      end
    end
    return expected;
  endfunction

  // a case repeated n times counts every event n times
  task automatic check_counters(input int repeats);
    foreach (case_counters[i]) begin
      check_register(case_counters[i].address, 32'(expected_count(case_counters[i], repeats)));
    end
  endtask

  function automatic void commit_counters(int repeats);
    foreach (case_counters[i]) begin
      if (is_counter(case_counters[i].address)) begin
        counter_base[int'(case_counters[i].address)] = expected_count(case_counters[i], repeats);
      end
      if (is_tile_status(case_counters[i].address)) begin
        model_registers[int'(case_counters[i].address)] |= case_counters[i].data & SATURATED;
      end
    end
  endfunction

  // segment stimulus, keyed by cycle * 8 + sector
  segment_t stimulus[longint];
  longint crossing_start[int];
  bit stimulus_active = 1'b0;
  bit stimulus_abort = 1'b0;

  task automatic clear_segment_inputs();
    seg_valid = '0;
    seg_data = '0;
    seg_crossing = '0;
  endtask

  function automatic void present_cycle(longint cycle, longint sample_edge);
    logic [7:0] valid = '0;
    logic [511:0] data = '0;
    logic [95:0] crossing = '0;
    longint key;
    int number;
    for (int sector = 0; sector < NUM_TILES; sector++) begin
      key = cycle * NUM_TILES + sector;
      if (stimulus.exists(key)) begin
        valid[sector] = 1'b1;
        data[64*sector +: 64] = stimulus[key].data;
        crossing[12*sector +: 12] = stimulus[key].crossing;
        number = int'(stimulus[key].crossing);
        if (!crossing_start.exists(number)) begin
          crossing_start[number] = sample_edge;
        end
      end
    end
    seg_valid = valid;
    seg_data = data;
    seg_crossing = crossing;
  endfunction

  // called between clk edges, so cycle 0 is sampled by the next rising edge
  task automatic drive_stimulus();
    longint key;
    longint last_cycle;
    longint first_edge;
    if (stimulus.num() == 0) begin
      return;
    end
    void'(stimulus.last(key));
    last_cycle = key / NUM_TILES;
    first_edge = clk_edges + 1;
    stimulus_active = 1'b1;
    for (longint cycle = 0; cycle <= last_cycle; cycle++) begin
      if (cycle != 0) begin
        @(negedge clk);
        if (clk_edges != first_edge + cycle - 1) begin
          fail($sformatf("stimulus lost step at cycle %0d", cycle));
        end
      end
      if (stimulus_abort) begin
        break;
      end
      present_cycle(cycle, first_edge + cycle);
      @(posedge clk);
    end
    @(negedge clk);
    clear_segment_inputs();
    stimulus_active = 1'b0;
  endtask

  // cycle 0 is the first clk edge after reg_ack rises for the run write
  task automatic start_with_stimulus();
    run_acknowledged = 1'b0;
    announce_ack = 1'b1;
    fork
      write_register({REGION_TOP, TOP_CONTROL}, 32'h1);
      begin
        wait (run_acknowledged);
        stimulus_start = $realtime;
        drive_stimulus();
        stimulus_end = $realtime;
      end
    join
  endtask

  task automatic stop_run();
    write_register({REGION_TOP, TOP_CONTROL}, 32'h0);
  endtask

  // expected records
  record_t expected_records[$];
  longint sent_edge[int];

  task automatic expect_case_records();
    foreach (case_records[i]) begin
      expected_records.push_back(case_records[i]);
    end
  endtask

  function automatic void miss_record(record_t entry, string reason);
    fail($sformatf("crossing %03h %s", entry.crossing, reason));
  endfunction

  function automatic void take_record(logic [11:0] crossing, logic [3:0][63:0] words, longint launch_edge);
    int index = -1;
    record_t entry;
    longint latency;
    foreach (expected_records[i]) begin
      if (index < 0 && expected_records[i].crossing == crossing) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("record for crossing %03h not expected, words %016h %016h %016h %016h", crossing, words[0], words[1], words[2], words[3]));
      return;
    end
    for (int i = 0; i < index; i++) begin
      miss_record(expected_records.pop_front(), $sformatf("not sent before crossing %03h", crossing));
    end
    entry = expected_records.pop_front();
    records_checked++;
    sent_edge[int'(crossing)] = launch_edge;
    for (int word = 0; word < 4; word++) begin
      if (words[word] !== entry.words[word]) begin
        fail($sformatf("crossing %03h word %0d: expected %016h, seen %016h", crossing, word, entry.words[word], words[word]));
      end
    end
    if (!crossing_start.exists(int'(crossing))) begin
      fail($sformatf("crossing %03h sent but its first word was never presented", crossing));
    end else begin
      latency = launch_edge - crossing_start[int'(crossing)];
      crossing_start.delete(int'(crossing));
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("crossing %03h took %0d cycles, above %0d", crossing, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  task automatic drain();
    int waited = 0;
    while (expected_records.size() > 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    while (expected_records.size() > 0) begin
      miss_record(expected_records.pop_front(), $sformatf("not sent within %0d cycles of the last word", DRAIN_TIMEOUT));
    end
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  // candidate stream
  int word_index = 0;
  logic [11:0] record_crossing = '0;
  logic [3:0][63:0] record_words = '0;

  always @(negedge clk) begin
    if (core_judged) begin
      assert (!$isunknown({cand_valid, cand_last})) else fail("cand_valid or cand_last unknown");
      assert (cand_valid === 1'b1 || cand_last === 1'b0) else fail("cand_last without cand_valid");
      if (!rst_n && core_reset_edges > 0) begin
        assert (cand_valid === 1'b0) else fail("cand_valid high during the core reset");
        word_index = 0;
      end else if (cand_valid === 1'b1) begin
        assert (!$isunknown({cand_data, cand_crossing})) else fail("cand_data or cand_crossing unknown while cand_valid is high");
        if (word_index == 0) begin
          record_crossing = cand_crossing;
        end else begin
          assert (cand_crossing === record_crossing) else fail($sformatf("cand_crossing changed from %03h to %03h inside a record", record_crossing, cand_crossing));
        end
        record_words[word_index] = cand_data;
        if (word_index == 3) begin
          assert (cand_last === 1'b1) else fail($sformatf("fourth word of crossing %03h without cand_last", record_crossing));
          take_record(record_crossing, record_words, clk_edges);
          word_index = 0;
        end else begin
          assert (cand_last === 1'b0) else fail($sformatf("cand_last on word %0d of crossing %03h", word_index, record_crossing));
          word_index++;
        end
      end else begin
        assert (word_index == 0) else fail($sformatf("record of crossing %03h broken off after %0d words", record_crossing, word_index));
        word_index = 0;
      end
    end
  end

  // resets, asserted away from any clock edge
  task automatic reset_block();
    stimulus_abort = 1'b0;
    #(0.31);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    clear_segment_inputs();
    repeat (4) @(posedge reg_clk);
    #(1.73);
    rst_n = 1'b1;
    #(2.11);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    model_reset();
    counter_base.delete();
    expected_records.delete();
    crossing_start.delete();
  endtask

  function automatic logic [11:0] unused_crossing(logic [11:0] first_choice);
    logic [11:0] number = first_choice;
    bit used = 1'b1;
    while (used) begin
      used = 1'b0;
      foreach (case_segments[key]) begin
        if (case_segments[key].crossing == number) begin
          used = 1'b1;
        end
      end
      if (used) begin
        number = number + 12'h1;
      end
    end
    return number;
  endfunction

  // the case's first crossing alone, renumbered, from cycle 0
  function automatic void first_crossing_stimulus(logic [11:0] number);
    longint first_key;
    longint start;
    logic [11:0] first_crossing;
    stimulus.delete();
    void'(case_segments.first(first_key));
    first_crossing = case_segments[first_key].crossing;
    start = first_key / NUM_TILES;
    foreach (case_segments[key]) begin
      if (case_segments[key].crossing == first_crossing) begin
        stimulus[(key / NUM_TILES - start) * NUM_TILES + key % NUM_TILES] = '{number, case_segments[key].data};
      end
    end
  endfunction

  function automatic logic [31:0] pattern(logic [15:0] address, int pass);
    logic [31:0] value = (32'(address) + 32'h0000_1F3D) * 32'h9E37_79B1;
    return pass == 0 ? value : ~value;
  endfunction

  // runs
  task automatic play_case(input string name);
    int first_record = records_checked;
    expect_case_records();
    stimulus = case_segments;
    crossing_start.delete();
    start_with_stimulus();
    drain();
    stop_run();
    check_counters(1);
    commit_counters(1);
    $display("case %s: %0d records checked, largest latency %0d cycles", name, records_checked - first_record, max_latency);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    apply_config();
    play_case(name);
  endtask

  task automatic run_workload();
    reset_block();
    run_case("workload");
    $display("FIGURE latency_cycles %0d", max_latency);
    // power window: the full-occupancy traffic, without the register set-up before it
    $display("FIGURE traffic_start_ns %0d", longint'(stimulus_start));
    $display("FIGURE traffic_end_ns %0d", longint'(stimulus_end));
  endtask

  task automatic run_directed();
    if (case_exists("directed")) begin
      reset_block();
      run_case("directed");
    end else begin
      reset_block();
      run_case("directed_r2");
      reset_block();
      run_case("directed_r3");
      reset_block();
      run_case("directed_r4");
    end
  endtask

  task automatic run_rate();
    int order[$];
    longint first_cycle[int];
    record_t by_crossing[int];
    register_entry_t rate_case_counters[$];
    int number;
    int repeats;
    int block_repeats;
    int count;
    int spacing;
    int figure = -1;
    bit lossless;
    longint cycle;
    int original;
    logic [11:0] next_number = 12'h100;
    logic [31:0] last_count[4];
    logic [31:0] end_count[4];
    logic [31:0] sent[4];
    record_t entry;
    logic [15:0] rate_counters[4];

    rate_counters[0] = {REGION_TOP, TOP_CROSSINGS};
    rate_counters[1] = {REGION_TOP, TOP_LATE_RECORDS};
    rate_counters[2] = {REGION_TOP, TOP_ABSENT_RECORDS};
    rate_counters[3] = {REGION_TOP, TOP_FLAGGED_RECORDS};

    reset_block();
    load_case("rate");
    apply_config();
    rate_case_counters = case_counters;

    // crossings of the case in the order they start
    foreach (case_segments[key]) begin
      number = int'(case_segments[key].crossing);
      if (!first_cycle.exists(number)) begin
        first_cycle[number] = key / NUM_TILES;
        order.push_back(number);
      end
    end
    foreach (case_records[i]) begin
      number = int'(case_records[i].crossing);
      if (by_crossing.exists(number) || !first_cycle.exists(number)) begin
        abort($sformatf("rate case: record of crossing %03h is repeated or has no segments", number));
      end
      by_crossing[number] = case_records[i];
    end
    foreach (order[i]) begin
      if (!by_crossing.exists(order[i])) begin
        abort($sformatf("rate case: crossing %03h has no record", order[i]));
      end
    end
    repeats = (RATE_CROSSINGS + order.size() - 1) / order.size();
    foreach (last_count[i]) begin
      last_count[i] = 32'h0;
    end

    for (spacing = EVENT_INTERVAL + RATE_SPACING_ABOVE; spacing >= EVENT_INTERVAL - RATE_SPACING_BELOW; spacing--) begin
      stimulus.delete();
      crossing_start.delete();
      if (spacing >= EVENT_INTERVAL) begin
        // the case's crossings, renumbered and set at the spacing
        block_repeats = repeats;
        count = repeats * order.size();
        case_counters = rate_case_counters;
        for (int index = 0; index < count; index++) begin
          original = order[index % order.size()];
          foreach (case_segments[key]) begin
            if (int'(case_segments[key].crossing) == original) begin
              cycle = longint'(index) * spacing + key / NUM_TILES - first_cycle[original];
              if (stimulus.exists(cycle * NUM_TILES + key % NUM_TILES)) begin
                abort($sformatf("rate case: crossings overlap on one sector at a spacing of %0d cycles", spacing));
              end
              stimulus[cycle * NUM_TILES + key % NUM_TILES] = '{next_number, case_segments[key].data};
            end
          end
          entry = by_crossing[original];
          entry.crossing = next_number;
          expected_records.push_back(entry);
          next_number = next_number + 12'h1;
        end
      end else begin
        // closer than the tile's interval, the case gives every loss that the tile's timing causes
        load_case($sformatf("rate_%0d", spacing));
        block_repeats = 1;
        count = case_records.size();
        expect_case_records();
        stimulus = case_segments;
      end

      start_with_stimulus();
      drain();
      stop_run();
      foreach (rate_counters[i]) begin
        read_register(rate_counters[i], end_count[i]);
        sent[i] = end_count[i] - last_count[i];
      end
      if (spacing == EVENT_INTERVAL + RATE_SPACING_ABOVE || spacing < EVENT_INTERVAL) begin
        check_counters(block_repeats);
      end
      commit_counters(block_repeats);
      last_count = end_count;

      lossless = sent[0] == 32'(count) && sent[1] == 32'h0 && sent[2] == 32'h0 && sent[3] == 32'h0;
      $display("spacing %0d cycles: %0d crossings sent, late %0d, absent %0d, flagged %0d", spacing, sent[0], sent[1], sent[2], sent[3]);
      if (spacing >= EVENT_INTERVAL && !lossless) begin
        fail($sformatf("crossings lost at a spacing of %0d cycles", spacing));
      end
      if (lossless && (spacing == EVENT_INTERVAL + RATE_SPACING_ABOVE || figure == spacing + 1)) begin
        figure = spacing;
      end
    end

    if (figure < 0 || figure > EVENT_INTERVAL) begin
      fail($sformatf("no spacing of %0d cycles or more was free of loss", EVENT_INTERVAL));
    end else begin
      $display("FIGURE event_interval_cycles %0d", figure);
    end
  endtask

  task automatic run_registers();
    logic [15:0] writable[$];
    logic [15:0] address;
    logic [31:0] value;
    int tiles_checked[2];
    int write_tile = 5;

    reset_block();

    // defaults of the top
    for (int offset = TOP_CONTROL; offset <= TOP_DUPLICATE_WINDOW; offset++) begin
      check_model({REGION_TOP, 12'(offset)});
    end
    for (int offset = TOP_STATUS; offset <= TOP_FLAGGED_RECORDS; offset++) begin
      check_model({REGION_TOP, 12'(offset)});
    end
    check_model({REGION_TOP, TOP_IDENTITY});
    check_register(16'h0003, 32'h0);
    check_register(16'h0016, 32'h0);
    check_register(16'h00FE, 32'h0);
    check_register(16'h0100, 32'h0);
    check_register(16'h0FFF, 32'h0);

    // defaults of two tiles
    tiles_checked[0] = 0;
    tiles_checked[1] = NUM_TILES - 1;
    foreach (tiles_checked[i]) begin
      for (int offset = TILE_CUT; offset <= TILE_CURVATURE_2; offset++) begin
        check_model(16'(tile_key(tiles_checked[i], 12'(offset))));
      end
      for (int offset = TILE_STATUS; offset <= TILE_EXTRA_SEGMENTS; offset++) begin
        check_model(16'(tile_key(tiles_checked[i], 12'(offset))));
      end
      for (int entry = 0; entry < 48; entry++) begin
        check_model(16'(tile_key(tiles_checked[i], TILE_TABLE_BASE + 12'(entry))));
      end
      check_register(16'(tile_key(tiles_checked[i], 12'h007)), 32'h0);
      check_register(16'(tile_key(tiles_checked[i], 12'h015)), 32'h0);
      check_register(16'(tile_key(tiles_checked[i], 12'h0FF)), 32'h0);
      check_register(16'(tile_key(tiles_checked[i], 12'h130)), 32'h0);
      check_register(16'(tile_key(tiles_checked[i], 12'hFFF)), 32'h0);
    end

    // writable registers, twice with inverted data
    writable.push_back({REGION_TOP, TOP_CHIP_NUMBER});
    writable.push_back({REGION_TOP, TOP_DUPLICATE_WINDOW});
    for (int offset = TILE_CUT; offset <= TILE_CURVATURE_2; offset++) begin
      writable.push_back(16'(tile_key(write_tile, 12'(offset))));
    end
    for (int entry = 0; entry < 48; entry++) begin
      writable.push_back(16'(tile_key(write_tile, TILE_TABLE_BASE + 12'(entry))));
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (writable[i]) begin
        write_register(writable[i], pattern(writable[i], pass));
      end
      foreach (writable[i]) begin
        check_model(writable[i]);
      end
      check_model(16'(tile_key(write_tile - 1, TILE_CUT)));
      check_model(16'(tile_key(write_tile + 1, TILE_TABLE_BASE)));
    end
    check_model({REGION_TOP, TOP_STATUS});
    check_model(16'(tile_key(write_tile, TILE_STATUS)));

    // broadcast
    write_register({REGION_BROADCAST, TILE_CURVATURE_1}, 32'h7E5A_C3A5);
    write_register({REGION_BROADCAST, TILE_TABLE_BASE + 12'h025}, 32'h0000_5AC3);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_model(16'(tile_key(tile, TILE_CURVATURE_1)));
      check_model(16'(tile_key(tile, TILE_TABLE_BASE + 12'h025)));
    end
    check_register({REGION_BROADCAST, TILE_CURVATURE_1}, 32'h0);

    // read-only registers and unmapped offsets ignore writes
    write_register({REGION_TOP, TOP_CROSSINGS}, 32'h0000_1234);
    write_register({REGION_TOP, TOP_IDENTITY}, 32'h0);
    write_register({REGION_TOP, 12'h003}, 32'hFFFF_FFFF);
    write_register(16'(tile_key(2, TILE_EVENTS)), 32'h0000_4321);
    write_register(16'(tile_key(2, 12'h007)), 32'hFFFF_FFFF);
    write_register(16'(tile_key(2, 12'h130)), 32'hFFFF_FFFF);
    check_model({REGION_TOP, TOP_CROSSINGS});
    check_model({REGION_TOP, TOP_IDENTITY});
    check_register({REGION_TOP, 12'h003}, 32'h0);
    check_model(16'(tile_key(2, TILE_EVENTS)));
    check_register(16'(tile_key(2, 12'h007)), 32'h0);
    check_register(16'(tile_key(2, 12'h130)), 32'h0);
    check_model({REGION_TOP, TOP_STATUS});
    check_model(16'(tile_key(2, TILE_STATUS)));

    // unmapped regions read zero and ignore writes
    for (int region = 9; region <= 14; region++) begin
      address = {4'(region), TILE_CUT};
      check_register(address, 32'h0);
      write_register(address, 32'h0000_0100 * region + 32'h33);
      write_register({4'(region), TILE_TABLE_BASE + 12'h001}, 32'h0000_0F00 + region);
      write_register({4'(region), TOP_CONTROL}, 32'h1);
      check_register({4'(region), TILE_TABLE_BASE + 12'h001}, 32'h0);
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_model(16'(tile_key(tile, TILE_CUT)));
      check_model(16'(tile_key(tile, TILE_TABLE_BASE + 12'h001)));
    end
    check_model({REGION_TOP, TOP_CONTROL});
    check_model({REGION_TOP, TOP_CHIP_NUMBER});
    check_model({REGION_TOP, TOP_STATUS});
    check_model(16'(tile_key(0, TILE_STATUS)));

    // constants are refused while running
    reset_block();
    write_register({REGION_TOP, TOP_CONTROL}, 32'h1);
    check_model({REGION_TOP, TOP_CONTROL});
    check_model({REGION_TOP, TOP_STATUS});
    write_register({REGION_TOP, TOP_CHIP_NUMBER}, 32'h2);
    write_register({REGION_TOP, TOP_DUPLICATE_WINDOW}, 32'h0000_1111);
    write_register(16'(tile_key(2, TILE_CUT)), 32'h0000_0777);
    write_register({REGION_BROADCAST, TILE_TABLE_BASE + 12'h003}, 32'h0000_0222);
    check_model({REGION_TOP, TOP_CHIP_NUMBER});
    check_model({REGION_TOP, TOP_DUPLICATE_WINDOW});
    check_model(16'(tile_key(2, TILE_CUT)));
    check_model({REGION_TOP, TOP_STATUS});
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_model(16'(tile_key(tile, TILE_TABLE_BASE + 12'h003)));
      check_model(16'(tile_key(tile, TILE_STATUS)));
    end

    // sticky error bits clear only when written with one
    write_register({REGION_TOP, TOP_STATUS}, 32'h0);
    check_model({REGION_TOP, TOP_STATUS});
    write_register({REGION_TOP, TOP_STATUS}, 32'h1);
    check_model({REGION_TOP, TOP_STATUS});
    write_register(16'(tile_key(2, TILE_STATUS)), 32'h0);
    check_model(16'(tile_key(2, TILE_STATUS)));
    write_register(16'(tile_key(2, TILE_STATUS)), 32'h1);
    check_model(16'(tile_key(2, TILE_STATUS)));
    check_model(16'(tile_key(3, TILE_STATUS)));
    write_register({REGION_BROADCAST, TILE_STATUS}, 32'h1);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_model(16'(tile_key(tile, TILE_STATUS)));
    end

    // stop, load new constants, start
    stop_run();
    check_model({REGION_TOP, TOP_STATUS});
    load_case("traffic");
    apply_config();
    foreach (case_config[i]) begin
      check_model(case_config[i].address);
    end
    expect_case_records();
    stimulus = case_segments;
    crossing_start.delete();
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        repeat (20) @(negedge clk);
        read_register({REGION_TOP, TOP_STATUS}, value);
        if (!stimulus_active) begin
          fail("traffic case ended before TOP_STATUS was read");
        end else if (value[2:0] !== 3'b110) begin
          fail($sformatf("TOP_STATUS read %08h with crossings in flight, expected run and in-flight bits", value));
        end
      end
    join
    drain();
    stop_run();
    check_counters(1);
    $display("registers: %0d records checked after the reload", records_checked);
  endtask

  task automatic drive_filler(input logic [11:0] crossing);
    logic [63:0] word = {21'h0, 1'b0, 2'd0, 8'h80, 16'h0100, 16'h0040};
    @(negedge clk);
    while (!run_acknowledged) begin
      seg_valid = '1;
      seg_data = {NUM_TILES{word}};
      seg_crossing = {NUM_TILES{crossing}};
      @(negedge clk);
    end
  endtask

  task automatic run_core_reset();
    int checked;
    logic [31:0] cut_value = 32'h0003_1415;
    logic [15:0] cut_address = 16'(tile_key(2, TILE_CUT));
    logic [11:0] stray;
    longint normal_edges;
    longint release_edge = 0;
    longint held_edges = 0;

    reset_block();
    load_case("traffic");
    apply_config();
    write_register(cut_address, model_read(cut_address));
    normal_edges = access_edges;
    expect_case_records();
    stimulus = case_segments;
    crossing_start.delete();
    checked = records_checked;

    // core reset inside a record, with a write held across it
    fork
      start_with_stimulus();
      begin
        wait (records_checked >= checked + 2);
        @(negedge clk);
        while (word_index != 1 && word_index != 2) begin
          @(negedge clk);
        end
        #(clk_period * 0.2);
        if (!stimulus_active) begin
          fail("traffic case ended before the core reset");
        end
        rst_n = 1'b0;
        expected_records.delete();
        model_reset();
        fork
          begin
            repeat (2) @(posedge reg_clk);
            write_register(cut_address, cut_value);
            held_edges = ack_edge - release_edge - 1;
          end
          begin
            repeat (8) @(posedge reg_clk);
            #(3.13);
            rst_n = 1'b1;
            release_edge = reg_edges;
          end
        join

        // the core takes the held request at its second edge out of reset
        $display("request held across the core reset acknowledged at reg_clk edge %0d after the release, a normal access takes %0d edges", held_edges, normal_edges);
        if (held_edges > normal_edges) begin
          fail("request held across the core reset acknowledged later than a normal access");
        end
        repeat (50) @(negedge clk);
        stimulus_abort = 1'b1;
      end
    join
    stimulus_abort = 1'b0;
    if (records_checked < checked + 2) begin
      fail("no record was checked before the core reset");
    end

    // run bit clear, held write landed
    check_model({REGION_TOP, TOP_CONTROL});
    check_model({REGION_TOP, TOP_STATUS});
    check_model({REGION_TOP, TOP_CROSSINGS});
    check_model(cut_address);
    check_model(16'(tile_key(2, TILE_FRACTION)));

    // a crossing while stopped is not admitted
    stray = unused_crossing(12'h7A0);
    first_crossing_stimulus(stray);
    crossing_start.delete();
    @(negedge clk);
    drive_stimulus();
    repeat (QUIET_CYCLES) @(negedge clk);

    // restart with a crossing already running when the run bit is written
    apply_config();
    expect_case_records();
    stimulus = case_segments;
    crossing_start.delete();
    run_acknowledged = 1'b0;
    announce_ack = 1'b1;
    fork
      drive_filler(unused_crossing(stray + 12'h1));
      begin
        repeat (3) @(negedge clk);
        write_register({REGION_TOP, TOP_CONTROL}, 32'h1);
      end
      begin
        wait (run_acknowledged);
        drive_stimulus();
      end
    join
    drain();
    stop_run();
    check_counters(1);
    $display("core_reset: %0d records checked", records_checked);
  endtask

  // access cut by a one-edge port reset, then one in the first accepted cycle
  task automatic cut_access(input bit write, input logic [15:0] address, input logic [31:0] data, input longint cut_edge,
                            input logic [15:0] next_address, input longint normal_edges);
    longint edge_zero;
    logic [31:0] value;

    wait (!port_busy);
    port_busy = 1'b1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high before the access to be cut");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (cut_edge) @(posedge reg_clk);
    #(REG_CLK_PERIOD * 0.3);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("access to %04h completed before the reset could cut it", address));
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(posedge reg_clk);
    #(REG_CLK_PERIOD * 0.7);
    reg_rst_n = 1'b1;
    edge_zero = reg_edges + 1;

    // request sampled first at edge 2
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = next_address;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    access_address = next_address;
    access_wait = 0;
    access_pending = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    ack_edge = reg_edges;
    value = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    access_pending = 1'b0;
    port_busy = 1'b0;
    if (ack_edge - edge_zero <= 3) begin
      fail($sformatf("reg_ack rose at reg_clk edge %0d after the reset, before the request could be taken", ack_edge - edge_zero));
    end

    // taken at edge 3, the request is acknowledged like a normal one raised after edge 1, within one edge of clock phase
    if (ack_edge - edge_zero > normal_edges + 2) begin
      fail($sformatf("reg_ack rose at reg_clk edge %0d after the reset, a normal access takes %0d edges", ack_edge - edge_zero, normal_edges));
    end
    $display("access to %04h cut %0d reg_clk edges after its request, access to %04h acknowledged at edge %0d after the reset",
             address, cut_edge, next_address, ack_edge - edge_zero);
    if (value !== model_read(next_address)) begin
      fail($sformatf("first access after the reset read %08h from %04h, expected %08h", value, next_address, model_read(next_address)));
    end
  endtask

  function automatic logic [15:0] distinct_address(logic [15:0] avoid);
    logic [15:0] candidates[4];
    candidates[0] = 16'(tile_key(6, TILE_CUT));
    candidates[1] = 16'(tile_key(6, TILE_SLOPE_SCALE));
    candidates[2] = 16'(tile_key(6, TILE_MOMENTUM_SCALE));
    candidates[3] = {REGION_TOP, TOP_IDENTITY};
    foreach (candidates[i]) begin
      if (model_read(candidates[i]) != model_read(avoid)) begin
        return candidates[i];
      end
    end
    return candidates[3];
  endfunction

  task automatic run_reg_reset();
    logic [15:0] read_address = 16'(tile_key(3, TILE_FRACTION));
    logic [15:0] table_address = TILE_TABLE_BASE + 12'h007;
    logic [15:0] next_address;
    longint cut_edges;
    longint next_edges;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int old_count = 0;
    int new_count = 0;

    reset_block();
    load_case("traffic");
    apply_config();
    expect_case_records();
    stimulus = case_segments;
    crossing_start.delete();

    // normal access lengths
    next_address = distinct_address(read_address);
    check_model(next_address);
    next_edges = access_edges;
    check_model(read_address);
    cut_edges = access_edges;

    // tile read cut in traffic, one edge before its acknowledge
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        repeat (30) @(negedge clk);
        if (!stimulus_active) begin
          fail("traffic case ended before the register port reset");
        end
        cut_access(1'b0, read_address, 32'h0, cut_edges - 1, next_address, next_edges);
        if (!stimulus_active) begin
          fail("traffic case ended during the register port reset");
        end
      end
    join
    drain();
    stop_run();
    check_counters(1);

    // a cut broadcast write lands in every tile or in none
    next_address = distinct_address(16'(tile_key(1, table_address)));
    check_model(next_address);
    next_edges = access_edges;
    old_value = model_read(16'(tile_key(0, table_address)));
    new_value = old_value ^ 32'h0000_A5A5;
    write_register({REGION_BROADCAST, table_address}, old_value);
    cut_access(1'b1, {REGION_BROADCAST, table_address}, new_value, access_edges / 2, next_address, next_edges);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register(16'(tile_key(tile, table_address)), value);
      if (value === old_value) begin
        old_count++;
      end else if (value === new_value) begin
        new_count++;
        model_write(16'(tile_key(tile, table_address)), new_value);
      end else begin
        fail($sformatf("tile %0d table entry %03h read %08h after a cut broadcast write", tile, table_address, value));
      end
    end
    if (old_count != 0 && new_count != 0) begin
      fail($sformatf("cut broadcast write landed in %0d tiles and missed %0d", new_count, old_count));
    end
    $display("reg_reset: %0d records checked, cut broadcast write landed in %0d tiles", records_checked, new_count);
  endtask

  // the run bit cleared while the last admitted crossing arrives, then new constants and a restart
  task automatic run_stop();
    segment_t following[longint];
    longint target_start = -1;
    longint first_edge;
    longint taken_edge;
    longint issued;
    logic [11:0] target;
    logic [11:0] previous;
    logic [11:0] next;
    longint next_start = -1;
    logic [31:0] value;
    longint last_key;

    reset_block();
    load_case("stop");
    apply_config();
    expect_case_records();
    target = expected_records[$].crossing;

    // the crossings before the target, and the target with all that follows it
    stimulus.delete();
    foreach (case_segments[key]) begin
      if (target_start < 0 && case_segments[key].crossing == target) begin
        target_start = key / NUM_TILES;
      end
    end
    foreach (case_segments[key]) begin
      if (key / NUM_TILES < target_start) begin
        stimulus[key] = case_segments[key];
      end else begin
        following[key - target_start * NUM_TILES] = case_segments[key];
      end
    end
    void'(stimulus.last(last_key));
    previous = stimulus[last_key].crossing;
    foreach (following[key]) begin
      if (next_start < 0 && following[key].crossing != target) begin
        next = following[key].crossing;
        next_start = key / NUM_TILES;
      end
    end

    crossing_start.delete();
    sent_edge.delete();
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        repeat (20) @(negedge clk);
        read_register({REGION_TOP, TOP_STATUS}, value);
        if (value[2:0] !== 3'b110) begin
          fail($sformatf("TOP_STATUS read %08h with crossings in flight, expected run and in-flight bits", value));
        end
      end
    join

    // the target's first word is sampled at the clk edge after the reg_clk edge that takes the
    // stop request, so the write lands a few words into it, and its successor follows without a gap
    while (!crossing_start.exists(int'(previous)) || clk_edges < crossing_start[int'(previous)] + STOP_LEAD) begin
      @(negedge clk);
    end
    fork
      begin
        stop_run();

        // the in-flight bit falls once the target is sent, polled from the end of the stop write
        for (int poll = 0; poll < STATUS_POLLS; poll++) begin
          issued = clk_edges;
          read_register({REGION_TOP, TOP_STATUS}, value);
          if (value[1:0] !== 2'b00) begin
            fail($sformatf("TOP_STATUS read %08h after the stop", value));
          end
          if (value[2] === 1'b1 && sent_edge.exists(int'(target)) && sent_edge[int'(target)] < issued) begin
            fail($sformatf("TOP_STATUS in-flight bit still set after crossing %03h was sent", target));
          end
          if (value[2] === 1'b0 && !sent_edge.exists(int'(target))) begin
            fail($sformatf("TOP_STATUS in-flight bit clear before crossing %03h was sent", target));
          end
          if (value[2] !== 1'b1) begin
            break;
          end
        end
        if (value[2] !== 1'b0) begin
          fail("TOP_STATUS in-flight bit never fell after the stop");
        end
      end
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        taken_edge = clk_edges;
        first_edge = clk_edges + 1;
        stimulus = following;
        drive_stimulus();
      end
    join
    drain();
    $display("stop request taken at clk edge %0d, crossing %03h arrived on edges %0d to %0d, crossing %03h from edge %0d, sent at edge %0d",
             taken_edge, target, first_edge, first_edge + next_start - 1, next, first_edge + next_start, sent_edge[int'(target)]);
    check_counters(1);
    commit_counters(1);

    // new constants, applied while stopped
    load_case("restart");
    apply_config();
    foreach (case_config[i]) begin
      check_model(case_config[i].address);
    end
    check_model({REGION_TOP, TOP_STATUS});
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_model(16'(tile_key(tile, TILE_STATUS)));
    end
    play_case("restart");
  endtask

  // every table entry from reset and as written, the saturated sums of every tile, and the fitter's edge cases
  task automatic run_datapath();
    reset_block();
    run_case("defaults");
    reset_block();
    load_case("table");
    apply_config();
    for (int entry = 0; entry < 48; entry++) begin
      check_model(16'(tile_key(entry % NUM_TILES, TILE_TABLE_BASE + 12'(entry))));
    end
    play_case("table");
    reset_block();
    run_case("saturation");
    reset_block();
    run_case("boundaries");
  endtask

  // saturation flag
  function automatic void add_crossing(logic [11:0] original, logic [11:0] number, longint offset);
    longint start = -1;
    record_t entry;
    foreach (case_segments[key]) begin
      if (start < 0 && case_segments[key].crossing == original) begin
        start = key / NUM_TILES;
      end
    end
    foreach (case_segments[key]) begin
      if (case_segments[key].crossing == original) begin
        stimulus[(key / NUM_TILES - start + offset) * NUM_TILES + key % NUM_TILES] = '{number, case_segments[key].data};
      end
    end
    foreach (case_records[i]) begin
      if (case_records[i].crossing == original) begin
        entry = case_records[i];
        entry.crossing = number;
        expected_records.push_back(entry);
      end
    end
  endfunction

  function automatic void mark_saturated(int tile);
    int key = tile_key(tile, TILE_STATUS);
    model_registers[key] = model_registers[key] | SATURATED;
  endfunction

  // bit 2 against the expected value, the rest against the model with busy left out
  task automatic check_saturated(input int tile, input bit expected, input string step);
    logic [15:0] address = 16'(tile_key(tile, TILE_STATUS));
    logic [31:0] value;
    read_register(address, value);
    if (value[2] !== expected) begin
      fail($sformatf("%s: tile %0d TILE_STATUS read %08h, saturated bit expected %0d", step, tile, value, expected));
    end
    if ((value & ~32'h2) !== (model_read(address) & ~32'h2)) begin
      fail($sformatf("%s: tile %0d TILE_STATUS read %08h, expected %08h", step, tile, value, model_read(address)));
    end
  endtask

  task automatic check_all_saturated(input bit expected, input string step);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_saturated(tile, expected, step);
    end
  endtask

  task automatic play_stimulus();
    crossing_start.delete();
    start_with_stimulus();
    drain();
    stop_run();
  endtask

  task automatic quiet_traffic(inout logic [11:0] number, input int crossings);
    stimulus.delete();
    for (int index = 0; index < crossings; index++) begin
      add_crossing(12'h381, number, longint'(index) * 27);
      number = number + 12'h1;
    end
  endtask

  task automatic set_every_tile(inout logic [11:0] number);
    stimulus.delete();
    add_crossing(12'h380, number, 0);
    number = number + 12'h1;
    play_stimulus();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      mark_saturated(tile);
    end
    check_all_saturated(1'b1, "set again");
  endtask

  task automatic run_saturated();
    logic [11:0] number = 12'h400;
    logic [15:0] idle_status = 16'(tile_key(6, TILE_STATUS));
    logic [15:0] read_address = 16'(tile_key(3, TILE_FRACTION));
    logic [31:0] value;
    bit outcome[CLEAR_SWEEP];
    int steps = 0;
    int step = -1;
    longint normal_edges;
    longint cut_edges;
    longint release_edge = 0;
    longint held_edges = 0;

    reset_block();
    load_case("saturated");
    apply_config();
    check_all_saturated(1'b0, "reset");

    // chains within range leave it clear
    stimulus.delete();
    add_crossing(12'h381, number, 0);
    number = number + 12'h1;
    play_stimulus();
    check_all_saturated(1'b0, "quiet crossing");

    // set: one overflowing chain in tile 0, then every chain of every tile
    stimulus.delete();
    add_crossing(12'h382, number, 0);
    number = number + 12'h1;
    play_stimulus();
    mark_saturated(0);
    check_saturated(0, 1'b1, "single overflowing chain");
    for (int tile = 1; tile < NUM_TILES; tile++) begin
      check_saturated(tile, 1'b0, "single overflowing chain");
    end
    set_every_tile(number);

    // held over quiet traffic, writes of zero, error clears and a refused write
    quiet_traffic(number, 4);
    play_stimulus();
    check_all_saturated(1'b1, "held over quiet traffic");
    write_register(16'(tile_key(3, TILE_STATUS)), 32'h0);
    write_register({REGION_BROADCAST, TILE_STATUS}, 32'h0);
    write_register({REGION_BROADCAST, TILE_STATUS}, 32'hFFFF_FFFB);
    check_all_saturated(1'b1, "held over writes with bit 2 clear");
    write_register({REGION_TOP, TOP_CONTROL}, 32'h1);
    write_register(16'(tile_key(4, TILE_CUT)), 32'h0000_0123);
    check_saturated(4, 1'b1, "held over a refused write");
    if (model_read(16'(tile_key(4, TILE_STATUS))) !== 32'h5) begin
      fail("refused write did not set the error bit in the register model");
    end
    write_register(16'(tile_key(4, TILE_STATUS)), 32'h1);
    check_saturated(4, 1'b1, "held over an error clear");
    stop_run();

    // cleared by a write of one to bit 2 while running, in a busy tile and an idle one
    quiet_traffic(number, 30);
    crossing_start.delete();
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        repeat (30) @(negedge clk);
        write_register(16'(tile_key(2, TILE_STATUS)), SATURATED);
        write_register(idle_status, SATURATED);
        check_saturated(2, 1'b0, "cleared while running");
        check_saturated(6, 1'b0, "cleared while running");
        check_saturated(3, 1'b1, "other tile while running");
        if (!stimulus_active) begin
          fail("quiet traffic ended before the clear was checked");
        end
      end
    join
    drain();
    stop_run();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      check_saturated(tile, tile != 2 && tile != 6, "after the clear");
    end

    // broadcast clear
    write_register({REGION_BROADCAST, TILE_STATUS}, SATURATED);
    check_all_saturated(1'b0, "broadcast clear");

    // a clear swept across the single chain's set, one clk cycle a step
    for (int delay = 0; delay < CLEAR_SWEEP; delay++) begin
      write_register(16'(tile_key(0, TILE_STATUS)), SATURATED);
      stimulus.delete();
      add_crossing(12'h382, number, delay);
      number = number + 12'h1;
      crossing_start.delete();
      fork
        start_with_stimulus();
        begin
          wait (run_acknowledged);
          repeat (4) @(posedge reg_clk);
          write_register(16'(tile_key(0, TILE_STATUS)), SATURATED);
        end
      join
      drain();
      stop_run();
      read_register(16'(tile_key(0, TILE_STATUS)), value);
      outcome[delay] = value[2];
      if (delay > 0 && outcome[delay] != outcome[delay - 1]) begin
        steps++;
        step = delay;
      end
    end
    $display("saturated: a set %0d clk cycles or more after the sweep's start survives the clear", step);
    if (outcome[0] !== 1'b0 || outcome[CLEAR_SWEEP - 1] !== 1'b1 || steps != 1) begin
      fail($sformatf("clear sweep: %0d changes, first %0d, last %0d; a clear must lose exactly the sets before it",
                     steps, outcome[0], outcome[CLEAR_SWEEP - 1]));
    end
    write_register({REGION_BROADCAST, TILE_STATUS}, SATURATED);
    check_all_saturated(1'b0, "after the sweep");

    // core reset alone in traffic, with a read held across it
    set_every_tile(number);
    read_register(idle_status, value);
    normal_edges = access_edges;
    quiet_traffic(number, 10);
    crossing_start.delete();
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        wait (!port_busy);
        repeat (40) @(negedge clk);
        #(clk_period * 0.2);
        if (!stimulus_active) begin
          fail("quiet traffic ended before the core reset");
        end
        rst_n = 1'b0;
        expected_records.delete();
        model_reset();
        fork
          begin
            repeat (2) @(posedge reg_clk);
            read_register(idle_status, value);
            held_edges = ack_edge - release_edge - 1;
          end
          begin
            repeat (8) @(posedge reg_clk);
            #(3.13);
            rst_n = 1'b1;
            release_edge = reg_edges;
          end
        join
        if (held_edges > normal_edges) begin
          fail("status read held across the core reset acknowledged later than a normal access");
        end
        if (value !== 32'h0) begin
          fail($sformatf("first access after the core reset read TILE_STATUS %08h, expected 00000000", value));
        end
        repeat (50) @(negedge clk);
        stimulus_abort = 1'b1;
      end
    join
    stimulus_abort = 1'b0;
    check_all_saturated(1'b0, "after the core reset");
    apply_config();

    // register port reset alone in traffic, status read in its first accepted cycle
    set_every_tile(number);
    check_model(read_address);
    cut_edges = access_edges;
    check_model(idle_status);
    normal_edges = access_edges;
    if (model_read(idle_status) !== SATURATED) begin
      fail("register model lost the saturated bit before the port reset");
    end
    quiet_traffic(number, 10);
    crossing_start.delete();
    fork
      start_with_stimulus();
      begin
        wait (run_acknowledged);
        repeat (30) @(negedge clk);
        if (!stimulus_active) begin
          fail("quiet traffic ended before the register port reset");
        end
        cut_access(1'b0, read_address, 32'h0, cut_edges - 1, idle_status, normal_edges);
      end
    join
    drain();
    stop_run();
    check_all_saturated(1'b1, "after the register port reset");
    $display("saturated: %0d records checked", records_checked);
  endtask

  // watchdog and run selection
  real limit_ns = 400000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test= given");
    end
    fork
      begin
        #(limit_ns);
        abort($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "rate": run_rate();
      "sparse", "errors", "sectors": begin
        reset_block();
        run_case(test_name);
      end
      "directed": run_directed();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "stop": run_stop();
      "datapath": run_datapath();
      "saturated": run_saturated();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d expected records left over", expected_records.size()));
    end
    $display("%s: %0d records checked, %0d errors", test_name, records_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
