// Rana-DMS top-level testbench

module rana_dms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dms_model_pkg::*;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 320.0;
  localparam int CLOCK_MHZ = 118;
  localparam int BIST_CLOCKS = 5125;

  // One clock of the pixel input
  typedef struct packed {
    bit valid;
    bit user;
    bit last;
    bit [23:0] data;
  } slot_t;

  // Expected output of one frame
  class frame_record;
    string name;
    dms_frame frame;
    dms_frame alternative_frame;
    beat_t expected [$];
    beat_t alternative [$];
    bit expected_alive;
    bit alternative_alive;
    int min_count;
    int max_count;
    int count;
    int mismatches;
    int beat_slot [];
    longint start_cycle;
    int line_period;
    bit measure_latency;
    int worst_latency;

    function new(string name, dms_frame frame);
      this.name = name;
      this.frame = frame;
      expected = frame.beats;
      expected_alive = 1'b1;
      alternative_alive = 1'b0;
      min_count = frame.beat_count();
      max_count = frame.beat_count();
      count = 0;
      mismatches = 0;
      beat_slot = new[frame.beat_count()];
      foreach (beat_slot[index])
        beat_slot[index] = -1;
      start_cycle = 0;
      line_period = 0;
      measure_latency = 1'b0;
      worst_latency = -NEVER;
    endfunction

    function void add_alternative(dms_frame other);
      alternative_frame = other;
      alternative = other.beats;
      alternative_alive = 1'b1;
    endfunction
  endclass

  // Clock-by-clock input stream
  class stream_plan;
    slot_t slot [$];
    frame_record owner [$];

    function void idle(int clocks);
      slot_t empty;
      empty = '0;
      for (int index = 0; index < clocks; index++)
        slot.push_back(empty);
    endfunction

    function int size();
      return slot.size();
    endfunction
  endclass

  // Clocks and resets
  logic clk_pix;
  logic clk_cfg;
  logic rst_pix_n;
  logic rst_cfg_n;

  // Pixel stream
  logic [23:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [71:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;

  // Register port
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Test access
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Drive the inputs from a module process
  // The sequencer class sets the values and then triggers input_update. The copy runs in a module process,
  // so the simulator schedules everything that depends on the inputs.
  event input_update;
  logic pin_cfg_req;
  logic pin_cfg_we;
  logic [11:0] pin_cfg_addr;
  logic [31:0] pin_cfg_wdata;
  logic [23:0] pin_s_axis_tdata;
  logic pin_s_axis_tvalid;
  logic pin_s_axis_tuser;
  logic pin_s_axis_tlast;
  logic pin_rst_pix_n;
  logic pin_rst_cfg_n;
  logic pin_scan_en;
  logic pin_scan_mode;
  logic [7:0] pin_scan_in;

  always @(input_update) begin
    pin_cfg_req = cfg_req;
    pin_cfg_we = cfg_we;
    pin_cfg_addr = cfg_addr;
    pin_cfg_wdata = cfg_wdata;
    pin_s_axis_tdata = s_axis_tdata;
    pin_s_axis_tvalid = s_axis_tvalid;
    pin_s_axis_tuser = s_axis_tuser;
    pin_s_axis_tlast = s_axis_tlast;
    pin_rst_pix_n = rst_pix_n;
    pin_rst_cfg_n = rst_cfg_n;
    pin_scan_en = scan_en;
    pin_scan_mode = scan_mode;
    pin_scan_in = scan_in;
  end

  rana_dms dut (
    .clk_pix(clk_pix),
    .rst_pix_n(pin_rst_pix_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(pin_rst_cfg_n),
    .s_axis_tdata(pin_s_axis_tdata),
    .s_axis_tvalid(pin_s_axis_tvalid),
    .s_axis_tuser(pin_s_axis_tuser),
    .s_axis_tlast(pin_s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .cfg_req(pin_cfg_req),
    .cfg_we(pin_cfg_we),
    .cfg_addr(pin_cfg_addr),
    .cfg_wdata(pin_cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(pin_scan_en),
    .scan_mode(pin_scan_mode),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  real pix_period_ns;
  real cfg_phase_ns;
  int unsigned seed;
  int unsigned random_state;
  bit settings_ready;

  // Checking state
  int error_count;
  int output_beats;
  longint input_valid_cycles;
  int worst_latency;
  bit latency_measured;
  bit output_checks_on;
  bit cfg_checks_on;
  frame_record records [$];
  longint pix_cycle;
  int pix_reset_edges;
  int pix_release_edges;
  int pix_reset_length;
  int cfg_reset_edges;
  int cfg_release_edges;
  int cfg_reset_length;
  bit output_reset_seen;
  logic [71:0] last_tdata;
  bit request_acked;
  bit previous_ack;
  bit previous_request;
  int request_acks;
  bit request_cut;
  longint last_output_cycle;
  realtime last_output_time;

  // Model of the block's state
  dms_register_model regs;
  bit [31:0] bank_word [2][MAP_WORDS];
  bit bank_known [2][MAP_WORDS];
  int active_bank;
  int active_width;
  int active_last_line;
  bit active_binned;
  int applied_bank;
  int applied_width;
  int applied_last_line;
  bit applied_binned;
  pixel_state_t pixel_state;
  int access_cycles;
  bit host_active;
  bit stop_traffic;

  // Reporting
  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%10.1f ns] FAIL %s", $realtime, text);
    if (error_count >= 40) begin
      $display("[%10.1f ns] too many failures, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // Random numbers, independent of the simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Plusargs and clock phase
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", pix_period_ns))
      pix_period_ns = 8.474;
    if (!$value$plusargs("seed=%d", seed))
      seed = $urandom;
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h1234_5678;
    for (int index = 0; index < test_name.len(); index++)
      random_state = random_state * 33 + test_name.getc(index);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    void'(random_word());
    cfg_phase_ns = real'(random_range(0, 19999)) / 1000.0;
    settings_ready = 1'b1;
  end

  // Pixel clock
  initial begin
    clk_pix = 1'b0;
    wait (settings_ready);
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // Configuration clock, random phase
  initial begin
    clk_cfg = 1'b0;
    wait (settings_ready);
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Clock and reset counters
  // Each reset counts the rising edges while it is low, then the edges after it rises.
  always @(posedge clk_pix) begin
    pix_cycle <= pix_cycle + 1;
    if (rst_pix_n === 1'b0) begin
      pix_reset_edges <= pix_reset_edges + 1;
      pix_release_edges <= 0;
    end else begin
      if (pix_reset_edges > 0)
        pix_reset_length <= pix_reset_edges;
      pix_reset_edges <= 0;
      if (pix_release_edges < NEVER)
        pix_release_edges <= pix_release_edges + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b0) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
      cfg_release_edges <= 0;
    end else begin
      if (cfg_reset_edges > 0)
        cfg_reset_length <= cfg_reset_edges;
      cfg_reset_edges <= 0;
      if (cfg_release_edges < NEVER)
        cfg_release_edges <= cfg_release_edges + 1;
    end
  end

  // Tell whether a time lies on a rising edge of either clock
  // A reset that changes in the same time step as an edge can be seen on different sides of that edge by the
  // block and by the counters above, so the bench moves it 1 ps later.
  function automatic bit on_rising_edge();
    longint now_ps;
    longint half_ps;
    longint first_ps;
    longint cfg_half_ps;
    now_ps = longint'($realtime * 1000.0);
    half_ps = longint'(pix_period_ns * 500.0);
    cfg_half_ps = longint'(CFG_PERIOD_NS * 500.0);
    first_ps = longint'(cfg_phase_ns * 1000.0) + cfg_half_ps;
    if (now_ps % (2 * half_ps) == half_ps)
      return 1'b1;
    return now_ps >= first_ps && (now_ps - first_ps) % (2 * cfg_half_ps) == 0;
  endfunction

  // Tell whether the pixel domain is held in reset, as seen at a falling edge of clk_pix
  // It is held from the third rising edge with rst_pix_n low up to the third rising edge after rst_pix_n rises,
  // at which the registers still take their reset values.
  function automatic bit pixel_domain_held();
    if (pix_reset_edges >= 3)
      return 1'b1;
    return pix_reset_edges == 0 && pix_reset_length >= 3 && pix_release_edges <= 3;
  endfunction

  // Output monitor
  always @(negedge clk_pix) begin
    if (output_checks_on)
      check_output_port();
  end

  function automatic string rgb_text(bit [35:0] pixel);
    return $sformatf("{R %0d, G %0d, B %0d}", pixel[35:24], pixel[23:12], pixel[11:0]);
  endfunction

  // Print a 9x9 neighbourhood as class:value, top row first
  function automatic void show_neighbourhood(neighbourhood_t n);
    string line;
    for (int dy = -4; dy <= 4; dy++) begin
      line = $sformatf("      dy %2d:", dy);
      for (int dx = -4; dx <= 4; dx++)
        line = {line, $sformatf(" %h:%4d", class_at(n, dy, dx), value_at(n, dy, dx))};
      $display("%s", line);
    end
  endfunction

  function automatic void report_mismatch(frame_record record, beat_t got);
    int beats_per_line;
    int row;
    int index;
    beat_t want;
    dms_frame frame;
    bit [35:0] want_pixel;
    bit [35:0] got_pixel;
    record.mismatches++;
    if (record.mismatches > 4)
      return;
    if (record.expected_alive || !record.alternative_alive) begin
      want = record.expected[record.count];
      frame = record.frame;
    end else begin
      want = record.alternative[record.count];
      frame = record.alternative_frame;
    end
    beats_per_line = frame.beats_per_line();
    row = record.count / beats_per_line;
    index = record.count % beats_per_line;
    fail($sformatf("%s output beat %0d (row %0d, columns %0d..%0d): tuser %b/%b tlast %b/%b (expected/got)",
                   record.name, record.count, row, 2 * index, 2 * index + 1, want.user, got.user, want.last, got.last));
    for (int lane = 0; lane < 2; lane++) begin
      want_pixel = want.data[36 * lane +: 36];
      got_pixel = got.data[36 * lane +: 36];
      if (want_pixel !== got_pixel) begin
        $display("    pixel (%0d, %0d): expected %s got %s; %s", row, 2 * index + lane, rgb_text(want_pixel),
                 rgb_text(got_pixel), explain_pixel(frame.neighbourhood(row, 2 * index + lane)));
        if (record.mismatches == 1)
          show_neighbourhood(frame.neighbourhood(row, 2 * index + lane));
      end
    end
  endfunction

  function automatic void finish_record(frame_record record);
    if (record.mismatches > 4)
      fail($sformatf("%s: %0d output beats mismatched in all", record.name, record.mismatches));
    if (record.measure_latency)
      note($sformatf("%s: %0d beats checked, worst latency 4 lines + %0d clocks", record.name, record.count,
                     record.worst_latency));
    else
      note($sformatf("%s: %0d beats checked", record.name, record.count));
  endfunction

  function automatic void check_output_port();
    frame_record record;
    beat_t got;
    bit match_expected;
    bit match_alternative;
    int latency;

    // Check the outputs while the pixel domain is held in reset
    // The third edge may load the pixels of a beat that the reset cuts, and m_axis_tdata keeps them from then on.
    if (pixel_domain_held()) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0)
        fail($sformatf("m_axis_tvalid %b, tuser %b, tlast %b in a pixel reset (edge %0d low, %0d after the release)",
                       m_axis_tvalid, m_axis_tuser, m_axis_tlast, pix_reset_edges, pix_release_edges));
      if (pix_reset_edges != 3 && m_axis_tdata !== last_tdata)
        fail($sformatf("m_axis_tdata changed in a pixel reset (edge %0d low, %0d after the release)", pix_reset_edges,
                       pix_release_edges));
      last_tdata = m_axis_tdata;
      output_reset_seen = 1'b1;
      return;
    end

    // Judge nothing before the first reset has acted
    if (!output_reset_seen) begin
      last_tdata = m_axis_tdata;
      return;
    end
    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
      return;
    end
    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0)
        fail($sformatf("m_axis_tuser %b, m_axis_tlast %b while m_axis_tvalid is low", m_axis_tuser, m_axis_tlast));
      if (m_axis_tdata !== last_tdata)
        fail($sformatf("m_axis_tdata changed from %h to %h while m_axis_tvalid is low", last_tdata, m_axis_tdata));
      last_tdata = m_axis_tdata;
      return;
    end
    last_tdata = m_axis_tdata;
    output_beats++;
    last_output_cycle = pix_cycle;
    last_output_time = $realtime;
    got.data = m_axis_tdata;
    got.user = m_axis_tuser;
    got.last = m_axis_tlast;
    if (records.size() == 0) begin
      fail($sformatf("unexpected output beat, tuser %b tlast %b data %h", got.user, got.last, got.data));
      return;
    end
    record = records[0];
    if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
      fail($sformatf("%s output beat %0d has unknown bits", record.name, record.count));
    match_expected = record.expected_alive && record.expected[record.count] === got;
    match_alternative = record.alternative_alive && record.alternative[record.count] === got;
    if (!match_expected && !match_alternative) begin
      report_mismatch(record, got);
    end else begin
      if (!match_expected)
        record.expected_alive = 1'b0;
      if (!match_alternative)
        record.alternative_alive = 1'b0;
    end
    if (record.measure_latency && record.beat_slot[record.count] >= 0) begin
      latency = int'(pix_cycle - record.start_cycle - record.beat_slot[record.count]) - 4 * record.line_period;
      if (latency > record.worst_latency)
        record.worst_latency = latency;
      if (latency > worst_latency)
        worst_latency = latency;
      latency_measured = 1'b1;
    end
    record.count++;
    if (record.count >= record.max_count) begin
      void'(records.pop_front());
      finish_record(record);
    end
  endfunction

  // Register port protocol monitor
  // A sample at a rising edge judges the cycle before it. The configuration domain is held from the fall of
  // rst_cfg_n to the second edge after it rises, so cfg_ack and cfg_rdata are 0 in the samples up to the third.
  always @(posedge clk_cfg) begin
    bit held;
    held = rst_cfg_n !== 1'b1 || ((cfg_reset_edges > 0 || cfg_reset_length > 0) && cfg_release_edges <= 2);
    if (cfg_checks_on) begin
      if (held) begin
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)
          fail($sformatf("cfg_ack %b, cfg_rdata %h in a configuration reset (edge %0d low, %0d after the release)",
                         cfg_ack, cfg_rdata, cfg_reset_edges, cfg_release_edges));
        request_acked <= 1'b0;
      end else begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack is unknown");
        end else if (cfg_ack === 1'b1) begin
          if (!previous_request)
            fail("cfg_ack without a request");
          if (previous_ack)
            fail("cfg_ack high for more than one cycle");
          else if (request_acked)
            fail("request acknowledged twice");
          request_acked <= 1'b1;
        end else if (cfg_rdata !== 32'd0) begin
          fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
        end
        if (cfg_req !== 1'b1)
          request_acked <= 1'b0;
      end

      // Count the acknowledges of each request
      // A request ends when the sample shows cfg_req low. One that met rst_cfg_n low may end without one.
      if (cfg_req === 1'b1 && !previous_request) begin
        request_acks = 0;
        request_cut = 1'b0;
      end
      if (rst_cfg_n !== 1'b1 && (cfg_req === 1'b1 || previous_request))
        request_cut = 1'b1;
      if (cfg_ack === 1'b1)
        request_acks++;
      if (previous_request && cfg_req !== 1'b1) begin
        if (!request_cut && request_acks != 1)
          fail($sformatf("request ended after %0d acknowledges", request_acks));
        request_acks = 0;
        request_cut = 1'b0;
      end
    end
    previous_ack <= (cfg_ack === 1'b1);
    previous_request <= (cfg_req === 1'b1);
  end

  // Check the port right after rst_cfg_n falls
  always @(negedge rst_cfg_n) begin
    if (cfg_req === 1'b1 || previous_request)
      request_cut = 1'b1;
    #0.001;
    if (cfg_checks_on && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
      fail($sformatf("cfg_ack %b, cfg_rdata %h right after rst_cfg_n falls", cfg_ack, cfg_rdata));
  end

  // Test sequences
  // The timed steps live in one class, since methods are compiled once while module tasks are copied into
  // every caller.
  class bench_sequencer;

    // Host register access
    task automatic cfg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit acknowledged);
      int cycles;
      if (host_active)
        fail("two register accesses at once in the bench");
      host_active = 1'b1;
      acknowledged = 1'b0;
      read_data = '0;
      @(negedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        host_active = 1'b0;
        return;
      end
      cfg_req = 1'b1;
      -> input_update;
      cfg_we = write;
      -> input_update;
      cfg_addr = address;
      -> input_update;
      cfg_wdata = data;
      -> input_update;
      cycles = 0;
      forever begin
        @(negedge clk_cfg);
        cycles++;
        if (cfg_ack === 1'b1) begin
          acknowledged = 1'b1;
          read_data = cfg_rdata;
          break;
        end
        if (rst_cfg_n !== 1'b1)
          break;
        if (cycles > 400) begin
          fail($sformatf("no cfg_ack for %s of address %h", choose(write, "write", "read"), address));
          break;
        end
      end
      cfg_req = 1'b0;
      -> input_update;
      cfg_we = 1'b0;
      -> input_update;
      cfg_addr = '0;
      -> input_update;
      cfg_wdata = '0;
      -> input_update;
      access_cycles = cycles;
      host_active = 1'b0;
    endtask

    task automatic reg_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] ignored;
      bit acknowledged;
      cfg_access(1'b1, address, data, ignored, acknowledged);
      if (!acknowledged)
        fail($sformatf("write of %h to %h not acknowledged", data, address));
    endtask

    task automatic reg_read(bit [11:0] address, output bit [31:0] data);
      bit acknowledged;
      cfg_access(1'b0, address, '0, data, acknowledged);
      if (!acknowledged)
        fail($sformatf("read of %h not acknowledged", address));
    endtask

    task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: read %h gave %h, expected %h", what, address, data, expected));
    endtask

    // Write through the register model, which predicts a refusal
    task automatic model_write(bit [11:0] address, bit [31:0] data);
      void'(regs.write(address, data, pixel_state));
      reg_write(address, data);
    endtask

    // Compare STATUS.error with the model, then clear it
    task automatic check_error(string what);
      bit [31:0] status;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ERROR] !== regs.error)
        fail($sformatf("%s: STATUS.error is %b, expected %b", what, status[STATUS_ERROR], regs.error));
      if (status[STATUS_ERROR]) begin
        reg_write(ADDR_STATUS, 32'h1);
        regs.error = 1'b0;
      end
    endtask

    task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit_us, string what);
      bit [31:0] status;
      realtime limit;
      limit = $realtime + limit_us * 1000.0;
      forever begin
        reg_read(ADDR_STATUS, status);
        if ((status & mask) == (value & mask))
          break;
        if ($realtime > limit) begin
          fail($sformatf("%s: STATUS stayed %h (mask %h, wanted %h)", what, status, mask, value));
          break;
        end
        repeat (4) @(negedge clk_cfg);
      end
    endtask

    task automatic expect_status(bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] status;
      realtime limit;
      limit = $realtime + 1000.0;
      reg_read(ADDR_STATUS, status);
      while ((status & mask) !== (value & mask) && $realtime < limit)
        reg_read(ADDR_STATUS, status);
      if ((status & mask) !== (value & mask))
        fail($sformatf("%s: STATUS is %h, expected %h under mask %h", what, status, value, mask));
    endtask

    // Map banks as the bench knows them
    function automatic dms_map bank_map(int bank, int rows);
      dms_map map;
      map = new();
      for (int index = 0; index < MAP_WORDS; index++)
        map.word[index] = bank_word[bank][index];
      for (int index = 0; index < 4 * ((rows > MAP_ROWS) ? MAP_ROWS : rows); index++)
        if (!bank_known[bank][index])
          fail($sformatf("bench error: map bank %0d word %0d is not known", bank, index));
      return map;
    endfunction

    task automatic write_map_words(dms_map map, int first, int count);
      int bank;
      bank = 1 - active_bank;
      for (int index = first; index < first + count; index++) begin
        reg_write(ADDR_MAP + 12'(index), map.word[index]);
        bank_word[bank][index] = map.word[index];
        bank_known[bank][index] = 1'b1;
      end
    endtask

    // Send the register set to the pixel domain
    task automatic apply_settings(int width, int last_line, bit binned, int bank);
      model_write(ADDR_MODE, {30'd0, binned, 1'(bank)});
      model_write(ADDR_WIDTH, 32'(width));
      model_write(ADDR_LAST_LINE, 32'(last_line));
      model_write(ADDR_APPLY, 32'd0);
      applied_width = width;
      applied_last_line = last_line;
      applied_binned = binned;
      applied_bank = bank;
    endtask

    task automatic wait_commit(string what);
      repeat (12) @(negedge clk_cfg);
      wait_status((1 << STATUS_SWAP_PENDING) | (1 << STATUS_BUSY) | (1 << STATUS_CONFIGURED),
                  1 << STATUS_CONFIGURED, 200, what);
      active_width = applied_width;
      active_last_line = applied_last_line;
      active_binned = applied_binned;
      active_bank = applied_bank;
    endtask

    // Load the inactive bank, then swap to it with the given settings
    task automatic load_map(dms_map map, int rows, int width, int last_line, bit binned);
      int used;
      used = (rows > MAP_ROWS) ? MAP_ROWS : rows;
      note($sformatf("load %0d map rows into bank %0d, apply %0d x %0d %s", used, 1 - active_bank, width,
                     last_line + 1, choose(binned, "binned", "full resolution")));
      write_map_words(map, 0, 4 * used);
      apply_settings(width, last_line, binned, 1 - active_bank);
      wait_commit("map swap");
    endtask

    task automatic configure(int width, int last_line, bit binned);
      note($sformatf("apply %0d x %0d %s on bank %0d", width, last_line + 1, choose(binned, "binned", "full resolution"),
                     active_bank));
      apply_settings(width, last_line, binned, active_bank);
      wait_commit("settings");
    endtask

    // Class maps
    function automatic dms_map bayer_map();
      dms_map map;
      map = new();
      for (int row = 0; row < MAP_ROWS; row++)
        for (int column = 0; column < MAP_COLUMNS; column++)
          map.set_class(row, column, 4'((row % 2) * 2 + (column % 2)));
      return map;
    endfunction

    // Bayer sites with quad clusters, PD pixels and special sites
    function automatic dms_map sensor_map(int clusters, int pd_sites, int special_sites, int wild_sites);
      dms_map map;
      int top;
      int left;
      bit [1:0] color;
      map = bayer_map();
      for (int patch = 0; patch < clusters; patch++) begin
        top = 4 * random_range(0, MAP_ROWS / 4 - 1);
        left = 4 * random_range(0, MAP_COLUMNS / 4 - 1);
        for (int row = 0; row < 4; row++)
          for (int column = 0; column < 4; column++)
            map.set_class(top + row, left + column, {2'd1, 1'((row / 2) % 2), 1'((column / 2) % 2)});
      end
      for (int site = 0; site < pd_sites; site++) begin
        top = random_range(0, MAP_ROWS - 1);
        left = random_range(0, MAP_COLUMNS - 1);
        color = map.class_at(top, left) & 4'h3;
        map.set_class(top, left, {2'd2, color});
      end
      for (int site = 0; site < special_sites; site++) begin
        top = random_range(0, MAP_ROWS - 1);
        left = random_range(0, MAP_COLUMNS - 1);
        color = map.class_at(top, left) & 4'h3;
        map.set_class(top, left, {2'd3, color});
      end
      for (int site = 0; site < wild_sites; site++)
        map.set_class(random_range(0, MAP_ROWS - 1), random_range(0, MAP_COLUMNS - 1), 4'(random_range(0, 15)));
      return map;
    endfunction

    // Pixel data
    localparam int TEXTURE_RANDOM = 0;
    localparam int TEXTURE_FLAT = 1;
    localparam int TEXTURE_RAMP = 2;
    localparam int TEXTURE_MIXED = 3;

    function automatic int texture_value(int texture, int row, int column);
      case (texture)
        TEXTURE_FLAT: return 1000 + ((row % 2) * 2 + (column % 2)) * 700 + random_range(0, 2);
        TEXTURE_RAMP: return ((row * 37 + column * 11) + ((column / 5) % 2) * 900) % 4096;
        TEXTURE_MIXED: begin
          case (((row / 3) + (column / 6)) % 4)
            0: return random_range(0, 4095);
            1: return 2000 + ((row % 2) * 2 + (column % 2)) * 300;
            2: return (row * 150 + column * 40) % 4096;
            default: return (column % 4 < 2) ? 4095 : 0;
          endcase
        end
        default: return random_range(0, 4095);
      endcase
    endfunction

    function automatic dms_frame make_frame(int width, int last_line, bit binned, int texture);
      dms_frame frame;
      frame = new(width, last_line, binned);
      for (int row = 0; row <= last_line; row++)
        for (int column = 0; column < width; column++)
          frame.pixel[row * width + column] = texture_value(texture, row, column);
      return frame;
    endfunction

    // Frame on the active settings, with its expected output
    function automatic frame_record expect_frame(string name, dms_frame frame, dms_map map);
      frame_record record;
      frame.tag(map);
      frame.compute_output();
      record = new(name, frame);
      records.push_back(record);
      return record;
    endfunction

    function automatic dms_frame active_frame(int texture);
      return make_frame(active_width, active_last_line, active_binned, texture);
    endfunction

    function automatic dms_map active_map();
      return bank_map(active_bank, active_last_line + 1);
    endfunction

    function automatic bit beats_differ(beat_t first [$], beat_t second [$], int count);
      for (int index = 0; index < count; index++)
        if (first[index] != second[index])
          return 1'b1;
      return 1'b0;
    endfunction

    // Stream plans
    function automatic int beat_interval(bit binned);
      return binned ? 4 : 1;
    endfunction

    function automatic int line_blank(bit binned);
      return binned ? 3 : PADDING_BEATS;
    endfunction

    function automatic int minimum_vertical_blank(int width);
      return FLUSH_LINES * (width / 2 + PADDING_BEATS) + 8;
    endfunction

    function automatic void add_lines(stream_plan plan, frame_record record, dms_frame frame, int first_line,
                                      int last_line, int interval, int blank);
      slot_t beat;
      int beats_per_line;
      beats_per_line = frame.beats_per_line();
      for (int row = first_line; row <= last_line; row++) begin
        for (int index = 0; index < beats_per_line; index++) begin
          if (index > 0)
            plan.idle(interval - 1);
          beat.valid = 1'b1;
          beat.user = row == 0 && index == 0;
          beat.last = index == beats_per_line - 1;
          beat.data = frame.input_beat(row, index);
          if (record != null && row <= record.frame.last_line)
            record.beat_slot[row * beats_per_line + index] = plan.size();
          plan.slot.push_back(beat);
        end
        if (row < last_line)
          plan.idle(blank);
      end
      if (record != null) begin
        record.line_period = interval * (beats_per_line - 1) + 1 + blank;
        plan.owner.push_back(record);
      end
    endfunction

    function automatic void add_frame(stream_plan plan, frame_record record, int after_blank);
      bit binned;
      binned = record.frame.binned;
      add_lines(plan, record, record.frame, 0, record.frame.last_line, beat_interval(binned), line_blank(binned));
      plan.idle(after_blank);
    endfunction

    // Slot of the input or padding beat that completes an output beat's window
    function automatic int trigger_slot(frame_record record, int beat);
      int beats_per_line;
      int row;
      int index;
      int source;
      beats_per_line = record.frame.beats_per_line();
      row = beat / beats_per_line + 4;
      index = beat % beats_per_line + 2;

      // Below the last line the flush lines stand in, one beat a clock from the clock after the last padding beat
      if (row > record.frame.last_line) begin
        source = record.beat_slot[record.frame.last_line * beats_per_line + beats_per_line - 1];
        if (source < 0)
          return NEVER;
        return source + PADDING_BEATS + 1 + (row - record.frame.last_line - 1) * (beats_per_line + PADDING_BEATS)
               + index;
      end
      if (index < beats_per_line) begin
        source = record.beat_slot[row * beats_per_line + index];
        return (source < 0) ? NEVER : source;
      end
      source = record.beat_slot[row * beats_per_line + beats_per_line - 1];
      return (source < 0) ? NEVER : source + index - beats_per_line + 1;
    endfunction

    function automatic int beats_triggered_by(frame_record record, longint slot);
      int count;
      count = 0;
      while (count < record.frame.beat_count() && trigger_slot(record, count) <= slot)
        count++;
      return count;
    endfunction

    // A frame cut by a stream error at one slot
    function automatic void expect_cut(frame_record record, int error_slot);
      record.min_count = beats_triggered_by(record, error_slot - 3);
      record.max_count = beats_triggered_by(record, error_slot + 2);
    endfunction

    task automatic drive_slot(slot_t slot);
      s_axis_tvalid = slot.valid;
      -> input_update;
      s_axis_tuser = slot.user;
      -> input_update;
      s_axis_tlast = slot.last;
      -> input_update;
      s_axis_tdata = slot.valid ? slot.data : 24'd0;
      -> input_update;
      if (slot.valid)
        input_valid_cycles++;
    endtask

    task automatic play(stream_plan plan);
      longint start;
      @(negedge clk_pix);
      start = pix_cycle;
      foreach (plan.owner[index])
        plan.owner[index].start_cycle = start;
      for (int index = 0; index < plan.size(); index++) begin
        if (index > 0)
          @(negedge clk_pix);
        drive_slot(plan.slot[index]);
      end
      @(negedge clk_pix);
      drive_slot('0);
    endtask

    // Wait until every expected frame has come out
    task automatic wait_outputs(int limit_clocks, string what);
      int clocks;
      clocks = 0;
      while (records.size() > 0 && records[0].max_count == records[0].min_count && clocks < limit_clocks) begin
        @(negedge clk_pix);
        clocks++;
      end
      if (records.size() > 0 && records[0].max_count == records[0].min_count)
        fail($sformatf("%s: %s gave %0d of %0d output beats", what, records[0].name, records[0].count,
                       records[0].max_count));
    endtask

    // Close a frame whose length depends on a cut
    task automatic close_record(frame_record record, int drain_clocks);
      repeat (drain_clocks) @(negedge clk_pix);
      if (records.size() == 0 || records[0] != record) begin
        if (record.count < record.min_count || record.count > record.max_count)
          fail($sformatf("%s: %0d output beats, expected %0d to %0d", record.name, record.count, record.min_count,
                         record.max_count));
        else
          note($sformatf("%s: cut after %0d output beats (%0d to %0d allowed), all matched", record.name, record.count,
                         record.min_count, record.max_count));
        return;
      end
      void'(records.pop_front());
      if (record.count < record.min_count || record.count > record.max_count)
        fail($sformatf("%s: %0d output beats before the cut, expected %0d to %0d", record.name, record.count,
                       record.min_count, record.max_count));
      else
        note($sformatf("%s: cut after %0d output beats (%0d to %0d allowed), all matched", record.name, record.count,
                       record.min_count, record.max_count));
      if (record.mismatches > 0)
        fail($sformatf("%s: %0d beats before the cut mismatched", record.name, record.mismatches));
    endtask

    task automatic idle_clocks(int clocks);
      repeat (clocks) @(negedge clk_pix);
    endtask

    task automatic wait_until(realtime moment);
      if ($realtime < moment)
        #(moment - $realtime);
    endtask

    // Send one good frame on the active settings and check all of it
    task automatic good_frame(string name, int texture, int after_blank = 0);
      stream_plan plan;
      frame_record record;
      plan = new();
      record = expect_frame(name, active_frame(texture), active_map());
      add_frame(plan, record, after_blank);
      play(plan);
      wait_outputs(20000, name);
    endtask

    // Reset drivers
    // Every reset change goes through set_resets, which keeps it off the rising clock edges.
    task automatic set_resets(bit pixel, bit configuration, bit level);
      if (on_rising_edge())
        #0.001;
      if (pixel) begin
        rst_pix_n = level;
        -> input_update;
      end
      if (configuration) begin
        rst_cfg_n = level;
        -> input_update;
      end
    endtask

    task automatic reset_both(real length_ns);
      set_resets(1'b1, 1'b1, 1'b0);
      #(length_ns);
      set_resets(1'b1, 1'b1, 1'b1);
    endtask

    task automatic reset_pixel(real length_ns);
      set_resets(1'b1, 1'b0, 1'b0);
      #(length_ns);
      set_resets(1'b1, 1'b0, 1'b1);
    endtask

    task automatic reset_config(real length_ns);
      set_resets(1'b0, 1'b1, 1'b0);
      #(length_ns);
      set_resets(1'b0, 1'b1, 1'b1);
    endtask

    // Bench state after both resets
    function automatic void forget_settings();
      regs.reset();
      active_bank = 0;
      active_width = WIDTH_RESET;
      active_last_line = LAST_LINE_RESET;
      active_binned = 1'b0;
      applied_bank = 0;
      applied_width = WIDTH_RESET;
      applied_last_line = LAST_LINE_RESET;
      applied_binned = 1'b0;
      pixel_state = '{in_reset: 1'b0, idle: 1'b1, bist_running: 1'b0, swap_pending: 1'b0};
    endfunction

    // Power-up sequence
    task automatic start_up();
      note($sformatf("test %s, seed %0d, clk_pix %0.3f ns, clk_cfg phase %0.3f ns", test_name, seed, pix_period_ns,
                     cfg_phase_ns));
      forget_settings();

      // Run both clocks with the resets high first
      // The reset synchronizers then release, so asserting the resets is an edge on every asynchronous reset
      // net, also for flops behind a closed clock gate and in a simulator that starts from zeros.
      repeat (8) @(negedge clk_cfg);
      output_checks_on = 1'b1;
      cfg_checks_on = 1'b1;
      reset_both(RESET_MINIMUM_NS);
      note("both resets released");
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "first commit after reset");
    endtask

    // Model self-check on hand-worked neighbourhoods
    function automatic void check_model_pixel(string name, neighbourhood_t n, bit [35:0] expected, int direction);
      bit [35:0] got;
      got = demosaic_pixel(n);
      if (got !== expected)
        fail($sformatf("model case %s: %s, expected %s", name, rgb_text(got), rgb_text(expected)));
      if (direction_of(n) != direction)
        fail($sformatf("model case %s: direction %0d, expected %0d", name, direction_of(n), direction));
      note($sformatf("model case %s: %s, %s", name, rgb_text(got), explain_pixel(n)));
    endfunction

    function automatic neighbourhood_t uniform_bayer(int red, int green, int blue);
      neighbourhood_t n;
      int color;
      int plane_value [4];
      plane_value = '{red, green, green, blue};
      n = empty_neighbourhood();
      for (int dy = -4; dy <= 4; dy++) begin
        for (int dx = -4; dx <= 4; dx++) begin
          color = ((dy % 2 != 0) ? 2 : 0) + ((dx % 2 != 0) ? 1 : 0);
          set_entry(n, dy, dx, 4'(color), plane_value[color]);
        end
      end
      return n;
    endfunction

    task automatic test_model();
      neighbourhood_t n;
      dms_frame frame;
      dms_map map;
      bit [35:0] pixel;

      // Check uniform planes
      note("model: hand-worked neighbourhoods");
      n = uniform_bayer(100, 200, 300);
      check_model_pixel("uniform Bayer", n, pack_rgb(100, 200, 300), 0);

      // Check a vertical choice over a horizontal one
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b0000, 500);
      set_entry(n, 0, 1, 4'b0001, 100);
      set_entry(n, 0, -1, 4'b0001, 141);
      set_entry(n, 0, 2, 4'b0000, 520);
      set_entry(n, 0, -2, 4'b0000, 480);
      set_entry(n, 1, 0, 4'b0010, 110);
      set_entry(n, -1, 0, 4'b0010, 130);
      set_entry(n, 2, 0, 4'b0000, 490);
      set_entry(n, 1, 1, 4'b0011, 900);
      check_model_pixel("single term doubled", n, pack_rgb(500, 120, 900), 1);

      // Check PD infill from the centre's own plane
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b1001, 4000);
      set_entry(n, 0, 2, 4'b0001, 300);
      set_entry(n, 0, -2, 4'b0001, 500);
      set_entry(n, 2, 0, 4'b0001, 310);
      set_entry(n, -2, 0, 4'b0001, 330);
      set_entry(n, 1, 1, 4'b0010, 200);
      set_entry(n, -1, -1, 4'b0010, 260);
      set_entry(n, 1, -1, 4'b0010, 220);
      set_entry(n, -1, 1, 4'b0010, 230);
      check_model_pixel("PD centre", n, pack_rgb(0, 225, 0), 3);

      // Check cluster taps and the tie to the lowest direction
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b0111, 1000);
      set_entry(n, 0, 2, 4'b0111, 1010);
      set_entry(n, 0, -2, 4'b0011, 1030);
      set_entry(n, 0, 4, 4'b0000, 800);
      set_entry(n, 0, -4, 4'b0000, 830);
      set_entry(n, 2, 0, 4'b0010, 600);
      set_entry(n, -2, 0, 4'b0001, 620);
      set_entry(n, 4, 0, 4'b0011, 5);
      set_entry(n, -4, 0, 4'b0011, 45);
      set_entry(n, 2, 2, 4'b0000, 700);
      set_entry(n, -2, -2, 4'b1000, 100);
      set_entry(n, 4, 4, 4'b0011, 2000);
      set_entry(n, -4, -4, 4'b0011, 2040);
      set_entry(n, 2, -2, 4'b0000, 710);
      set_entry(n, -2, 2, 4'b0000, 690);
      set_entry(n, 4, -4, 4'b0011, 1100);
      set_entry(n, -4, 4, 4'b0011, 1130);
      check_model_pixel("cluster tie", n, pack_rgb(815, 610, 1000), 0);

      // Check half pairs when no direction is valid
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b0001, 50);
      set_entry(n, 0, 1, 4'b0000, 80);
      set_entry(n, 1, 0, 4'b0011, 90);
      set_entry(n, -1, -1, 4'b0011, 70);
      check_model_pixel("half pairs", n, pack_rgb(80, 50, 70), 0);

      // Check rounding at full scale
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b0010, 1);
      set_entry(n, 0, 1, 4'b0011, 4095);
      set_entry(n, 0, -1, 4'b0011, 4094);
      set_entry(n, 1, 0, 4'b0000, 4095);
      set_entry(n, -1, 0, 4'b0000, 4095);
      check_model_pixel("full scale", n, pack_rgb(4095, 1, 4095), 1);

      // Check an isolated PD centre
      n = empty_neighbourhood();
      set_entry(n, 0, 0, 4'b1011, 3000);
      check_model_pixel("isolated PD", n, pack_rgb(0, 0, 0), 0);

      // Check the class remap and the map index
      note("model: class lookup");
      check(remap_class(4'b1101, 1'b0) == 4'b1001, "kind 3 becomes PD");
      check(remap_class(4'b1111, 1'b0) == 4'b1011, "map code 1111 becomes PD blue");
      check(remap_class(4'b0110, 1'b1) == 4'b0010, "binned cluster becomes normal");
      check(remap_class(4'b0110, 1'b0) == 4'b0110, "full-resolution cluster stays");
      check(remap_class(4'b1000, 1'b1) == 4'b1000, "binned PD stays");
      check(map_word_index(0, 8) == 1 && map_word_index(0, 31) == 3 && map_word_index(0, 32) == 0, "map columns");
      check(map_word_index(1, 0) == 4 && map_word_index(63, 31) == 255 && map_word_index(65, 40) == 5, "map rows");
      check(map_nibble(32'h7654_3210, 3) == 4'h3 && map_nibble(32'h7654_3210, 13) == 4'h5, "map nibble");

      // Check outside marking and the beat flags of a small frame
      note("model: frame borders");
      map = bayer_map();
      frame = make_frame(16, 1, 1'b0, TEXTURE_RANDOM);
      for (int row = 0; row <= 1; row++)
        for (int column = 0; column < 16; column++)
          frame.pixel[row * 16 + column] = (row % 2 == 0) ? ((column % 2 == 0) ? 100 : 200) : ((column % 2 == 0) ? 200 : 300);
      frame.tag(map);
      frame.compute_output();
      n = frame.neighbourhood(1, 14);
      check(class_at(n, 1, 0) == CLASS_OUTSIDE && class_at(n, 0, 2) == CLASS_OUTSIDE, "outside below and right");
      check(class_at(n, -1, 1) == 4'b0001 && class_at(n, 0, 1) == 4'b0011, "inside entries keep their class");
      n = frame.neighbourhood(0, 0);
      check(class_at(n, -1, 0) == CLASS_OUTSIDE && class_at(n, 0, -1) == CLASS_OUTSIDE, "outside above and left");
      check(frame.beats.size() == 16, "beat count of a 16 x 2 frame");
      check(frame.beats[0].user && !frame.beats[1].user && !frame.beats[8].user, "tuser on the first beat only");
      check(frame.beats[7].last && frame.beats[15].last && !frame.beats[6].last, "tlast on each row's last beat");
      foreach (frame.beats[index]) begin
        for (int lane = 0; lane < 2; lane++) begin
          pixel = frame.beats[index].data[36 * lane +: 36];
          check(pixel == pack_rgb(100, 200, 300), $sformatf("uniform Bayer frame beat %0d gives %s", index,
                                                            rgb_text(pixel)));
        end
      end

      // Check a frame on an all-normal red map
      map = new();
      frame = make_frame(16, 0, 1'b0, TEXTURE_RANDOM);
      frame.tag(map);
      frame.compute_output();
      foreach (frame.beats[index])
        for (int lane = 0; lane < 2; lane++)
          check(frame.beats[index].data[36 * lane +: 36] == pack_rgb(frame.pixel[2 * index + lane], 0, 0),
                "all-red map keeps red only");

      // Check the register model's rules
      note("model: register rules");
      regs.reset();
      check(regs.width_valid(16) && regs.width_valid(2048) && regs.width_valid(1000), "valid widths");
      check(!regs.width_valid(8) && !regs.width_valid(2056) && !regs.width_valid(1001), "invalid widths");
      check(regs.refused(1'b0, 12'h1FF, '0, '{in_reset: 1'b0, idle: 1'b1, bist_running: 1'b0, swap_pending: 1'b1}),
            "map access while a swap is pending");
      check(!regs.refused(1'b1, 12'h2FF, '1, '{in_reset: 1'b1, idle: 1'b0, bist_running: 1'b1, swap_pending: 1'b1}),
            "unmapped write never refused");

      // Check the block answers after reset
      expect_read(ADDR_ID, ID_VALUE, "ID after reset");
      idle_clocks(50);
      check(records.size() == 0 && output_beats == 0, "no output without input");
    endtask

    // Workload: full-rate random frames at the widest line
    task automatic test_workload();
      int lines;
      int frames;
      stream_plan plan;
      frame_record record;
      longint valid_before;
      int beats_before;
      real rate;
      realtime full_load_start;
      if (!$value$plusargs("lines=%d", lines))
        lines = 12;
      if (!$value$plusargs("frames=%d", frames))
        frames = 2;
      load_map(sensor_map(8, 24, 6, 0), lines, 2048, lines - 1, 1'b0);
      note($sformatf("workload: %0d frames of 2048 x %0d at full rate, minimum blanking", frames, lines));
      plan = new();
      for (int index = 0; index < frames; index++) begin
        record = expect_frame($sformatf("workload frame %0d", index), active_frame(TEXTURE_RANDOM), active_map());
        record.measure_latency = 1'b1;
        add_frame(plan, record, (index < frames - 1) ? minimum_vertical_blank(2048) - 1 : 0);
      end
      valid_before = input_valid_cycles;
      beats_before = output_beats;
      full_load_start = $realtime;
      play(plan);
      wait_outputs(40000, "workload");
      rate = real'(2 * (output_beats - beats_before)) / real'(input_valid_cycles - valid_before) * CLOCK_MHZ;
      $display("FIGURE mpixel_per_s %0.1f", rate);

      // Give the full-load window for power, from the first start of frame to the last output beat
      $display("FIGURE full_load_start_ns %0.3f", full_load_start);
      $display("FIGURE full_load_end_ns %0.3f", last_output_time);
      check(rate >= 236.0, "throughput below 236 Mpixel/s");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the workload");
    endtask

    // Binned: a beat every fourth clock
    task automatic test_binned();
      load_map(sensor_map(12, 16, 6, 0), 12, 512, 11, 1'b1);
      note("binned: 512 x 12, a beat every fourth clock, cluster sites read as normal");
      begin
        stream_plan plan;
        frame_record record;
        dms_frame full;
        plan = new();
        record = expect_frame("binned frame", active_frame(TEXTURE_RANDOM), active_map());
        record.measure_latency = 1'b1;
        full = make_frame(512, 11, 1'b0, TEXTURE_RANDOM);
        full.pixel = record.frame.pixel;
        full.tag(active_map());
        full.compute_output();
        check(beats_differ(full.beats, record.frame.beats, full.beats.size()),
              "bench error: the binned frame does not depend on the remap");
        add_frame(plan, record, 0);
        play(plan);
        wait_outputs(40000, "binned");
      end
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the binned frame");
    endtask

    // Blanking: a frame, a long vertical blank, and the next frame
    task automatic test_blanking();
      stream_plan plan;
      frame_record record;
      realtime blank_start;
      realtime blank_end;
      longint start_cycle;
      load_map(sensor_map(8, 16, 6, 0), 10, 512, 9, 1'b0);
      note("blanking: 512 x 10, then at least 20,000 idle clocks");
      plan = new();
      record = expect_frame("frame before blanking", active_frame(TEXTURE_RANDOM), active_map());
      record.measure_latency = 1'b1;
      add_frame(plan, record, 0);
      play(plan);
      wait_outputs(20000, "blanking");
      blank_start = last_output_time - pix_period_ns / 2.0;
      start_cycle = last_output_cycle;
      note("blanking window opens at the last output beat");
      idle_clocks(20050);
      plan = new();
      record = expect_frame("frame after blanking", active_frame(TEXTURE_RANDOM), active_map());
      record.measure_latency = 1'b1;
      add_frame(plan, record, 0);
      fork
        play(plan);
        begin
          @(posedge clk_pix);
          while (s_axis_tvalid !== 1'b1)
            @(posedge clk_pix);
          blank_end = $realtime;
        end
      join
      wait_outputs(20000, "blanking");
      note($sformatf("blanking window of %0d clocks", int'((blank_end - blank_start) / pix_period_ns)));
      check((blank_end - blank_start) / pix_period_ns >= 20000.0, "blanking window shorter than 20,000 clocks");
      $display("FIGURE blanking_start_ns %0.3f", blank_start);
      $display("FIGURE blanking_end_ns %0.3f", blank_end);
    endtask

    // Borders: smallest and largest frames
    task automatic test_borders();
      dms_map map;
      map = sensor_map(10, 40, 12, 6);
      load_map(map, 64, 16, 0, 1'b0);

      // Walk the heights of the narrowest frame
      for (int last_line = 0; last_line <= 8; last_line++) begin
        if (last_line > 0)
          configure(16, last_line, 1'b0);
        good_frame($sformatf("16 x %0d", last_line + 1), (last_line % 2 == 0) ? TEXTURE_RANDOM : TEXTURE_MIXED,
                   minimum_vertical_blank(16));
      end

      // Send two narrow frames back to back at minimum blanking
      begin
        stream_plan plan;
        frame_record record;
        plan = new();
        record = expect_frame("16 x 9 first of two", active_frame(TEXTURE_FLAT), active_map());
        add_frame(plan, record, minimum_vertical_blank(16) - 1);
        record = expect_frame("16 x 9 second of two", active_frame(TEXTURE_RAMP), active_map());
        add_frame(plan, record, 0);
        play(plan);
        wait_outputs(20000, "back to back");
      end

      // Cross the map's row repeat
      configure(16, 69, 1'b0);
      good_frame("16 x 70", TEXTURE_MIXED, 200);

      // Cross the map's column repeat inside a line
      configure(40, 5, 1'b0);
      good_frame("40 x 6", TEXTURE_RANDOM, 200);
      configure(24, 3, 1'b1);
      good_frame("24 x 4 binned", TEXTURE_MIXED, 200);

      // Take the widest line
      configure(2048, 2, 1'b0);
      good_frame("2048 x 3", TEXTURE_MIXED, 200);
      configure(2048, 0, 1'b0);
      good_frame("2048 x 1", TEXTURE_RANDOM, 200);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the border frames");
    endtask

    // Frame whose map bank may or may not have swapped at its start
    task automatic swap_before_start(int offset, output bit new_bank_used);
      stream_plan plan;
      frame_record record;
      dms_frame other;
      dms_map new_map;
      int old_bank;
      old_bank = active_bank;
      new_map = bank_map(1 - old_bank, active_last_line + 1);
      new_map.word[0] = bank_word[old_bank][0] ^ 32'h1111_1111;
      write_map_words(new_map, 0, 1);
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(1 - old_bank)});
      plan = new();
      record = expect_frame($sformatf("start %0d clocks after the swap request", offset), active_frame(TEXTURE_RANDOM),
                            bank_map(old_bank, active_last_line + 1));
      other = make_frame(active_width, active_last_line, active_binned, TEXTURE_RANDOM);
      other.pixel = record.frame.pixel;
      other.tag(bank_map(1 - old_bank, active_last_line + 1));
      other.compute_output();
      record.add_alternative(other);
      check(beats_differ(record.expected, other.beats, 4), "bench error: row 0 does not show the map swap");
      add_frame(plan, record, 0);
      fork
        model_write(ADDR_APPLY, 32'd0);
        begin
          @(posedge cfg_req);
          idle_clocks(offset);
          play(plan);
        end
      join
      wait_outputs(20000, "swap before start");
      new_bank_used = record.alternative_alive && !record.expected_alive;
      note($sformatf("start %0d clocks after the swap request: the frame ran on the %s bank", offset,
                     choose(new_bank_used, "new", "old")));
      applied_bank = 1 - old_bank;
      applied_width = active_width;
      applied_last_line = active_last_line;
      applied_binned = active_binned;
      wait_commit("swap after the frame");
      good_frame($sformatf("first frame after the swap at %0d", offset), TEXTURE_RANDOM, 100);
    endtask

    // Map load, swap and the first pixels after it
    task automatic test_mapswap();
      dms_map first_map;
      dms_map second_map;
      dms_map spare;
      bit [31:0] data;
      bit acknowledged;
      stream_plan plan;
      frame_record record;
      int transfer;
      int old_runs;
      int new_runs;
      bit new_bank_used;
      first_map = sensor_map(6, 20, 6, 0);
      second_map = sensor_map(6, 20, 6, 4);
      second_map.word[0] = first_map.word[0] ^ 32'h1111_1111;

      // Swap at idle and check row 0 of the next frame
      load_map(first_map, 6, 16, 5, 1'b0);
      good_frame("first map", TEXTURE_RANDOM, 100);
      note("mapswap: read back the inactive bank");
      write_map_words(second_map, 0, 24);
      for (int index = 0; index < 24; index++)
        expect_read(ADDR_MAP + 12'(index), second_map.word[index], "map read-back");
      apply_settings(16, 5, 1'b0, 1 - active_bank);
      wait_commit("swap at idle");
      begin
        dms_frame frame;
        dms_frame old_frame;
        frame = active_frame(TEXTURE_RANDOM);
        old_frame = make_frame(16, 5, 1'b0, TEXTURE_RANDOM);
        old_frame.pixel = frame.pixel;
        old_frame.tag(first_map);
        old_frame.compute_output();
        plan = new();
        record = expect_frame("first frame on the second map", frame, active_map());
        check(beats_differ(record.expected, old_frame.beats, 4), "bench error: row 0 columns 0..7 do not show the swap");
        add_frame(plan, record, 100);
        play(plan);
        wait_outputs(20000, "swap at idle");
        note("mapswap: row 0 columns 0..7 came from the new bank");
      end

      // Sweep a start of frame over the APPLY transfer of a bank swap
      model_write(ADDR_APPLY, 32'd0);
      transfer = int'(real'(access_cycles) * CFG_PERIOD_NS / pix_period_ns) + 8;
      note($sformatf("mapswap: start of frame swept over %0d clocks from the APPLY request", transfer));
      old_runs = 0;
      new_runs = 0;
      for (int offset = 0; offset <= transfer; offset++) begin
        swap_before_start(offset, new_bank_used);
        if (new_bank_used)
          new_runs++;
        else
          old_runs++;
      end
      note($sformatf("mapswap: %0d frames ran on the old bank and %0d on the new one", old_runs, new_runs));

      // Map access while a swap is pending
      note("mapswap: map access while a swap is pending");
      load_map(sensor_map(6, 20, 6, 0), 8, 128, 7, 1'b0);
      spare = sensor_map(6, 20, 6, 0);
      spare.word[0] = bank_word[active_bank][0] ^ 32'h1111_1111;
      write_map_words(spare, 0, 32);
      plan = new();
      record = expect_frame("frame under a pending swap", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      fork
        play(plan);
        begin
          idle_clocks(20);
          model_write(ADDR_MODE, {30'd0, active_binned, 1'(1 - active_bank)});
          model_write(ADDR_APPLY, 32'd0);
          applied_bank = 1 - active_bank;
          repeat (4) @(negedge clk_cfg);
          expect_status(1 << STATUS_SWAP_PENDING | 1 << STATUS_BUSY, 1 << STATUS_SWAP_PENDING | 1 << STATUS_BUSY,
                        "swap pending during the frame");
          pixel_state.swap_pending = 1'b1;
          pixel_state.idle = 1'b0;
          check(regs.refused(1'b1, ADDR_MAP, '0, pixel_state), "bench error: model accepts the access");
          model_write(ADDR_MAP, spare.word[0] ^ 32'h1111_1111);
          check_error("map write while a swap is pending");
          void'(regs.read_refused(ADDR_MAP + 12'd1, pixel_state));
          cfg_access(1'b0, ADDR_MAP + 12'd1, '0, data, acknowledged);
          check(acknowledged && data == 0, $sformatf("map read while a swap is pending gave %h", data));
          check_error("map read while a swap is pending");
          pixel_state.swap_pending = 1'b0;
          pixel_state.idle = 1'b1;
        end
      join
      wait_outputs(20000, "pending swap");
      wait_commit("pending swap");
      good_frame("frame after the refused map write", TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the swaps");
    endtask

    // Mode change at minimum vertical blanking
    task automatic mode_change(int width, int last_line, bit binned, int new_width, int new_last_line, bit new_binned,
                               bit swap);
      stream_plan plan;
      frame_record record;
      dms_frame frame;
      int new_bank;
      new_bank = swap ? 1 - active_bank : active_bank;
      if (swap)
        write_map_words(sensor_map(8, 12, 4, 0), 0, 4 * (new_last_line + 1));
      plan = new();
      record = expect_frame($sformatf("%0d x %0d %s before the change", width, last_line + 1,
                                      choose(binned, "binned", "full")), active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, minimum_vertical_blank(width) - 1);
      frame = make_frame(new_width, new_last_line, new_binned, TEXTURE_RANDOM);
      record = expect_frame($sformatf("%0d x %0d %s after the change", new_width, new_last_line + 1,
                                      choose(new_binned, "binned", "full")), frame, bank_map(new_bank, new_last_line + 1));
      add_frame(plan, record, 0);
      fork
        play(plan);
        begin
          idle_clocks(30);
          apply_settings(new_width, new_last_line, new_binned, new_bank);
        end
      join
      wait_outputs(40000, "mode change");
      wait_commit("mode change");
    endtask

    task automatic test_modechange();
      load_map(sensor_map(10, 12, 4, 0), 10, 64, 7, 1'b0);
      note("modechange: full resolution 64 wide to binned 32 wide at minimum blanking");
      mode_change(64, 7, 1'b0, 32, 5, 1'b1, 1'b0);
      note("modechange: binned 32 wide to full resolution 48 wide with a bank swap");
      mode_change(32, 5, 1'b1, 48, 9, 1'b0, 1'b1);
      note("modechange: full resolution 48 wide to full resolution 2048 wide");
      mode_change(48, 9, 1'b0, 2048, 2, 1'b0, 1'b0);
      note("modechange: 2048 wide to binned 64 wide");
      mode_change(2048, 2, 1'b0, 64, 4, 1'b1, 1'b1);
      good_frame("binned frame after the changes", TEXTURE_MIXED, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the mode changes");
    endtask

    // Registers: reset values, masks, errors and ordering
    task automatic test_registers();
      bit [31:0] data;
      bit [11:0] unmapped [$];
      int valid_widths [$];
      int invalid_widths [$];
      dms_map map;
      stream_plan plan;
      frame_record record;

      // Check reset values
      note("registers: reset values");
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_MODE, 32'd0, "MODE reset");
      expect_read(ADDR_WIDTH, 32'd2048, "WIDTH reset");
      expect_read(ADDR_LAST_LINE, 32'd1535, "LAST_LINE reset");
      expect_read(ADDR_APPLY, 32'd0, "APPLY reads 0");
      expect_read(ADDR_BIST, 32'd0, "BIST reset");
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS after the first commit");

      // Check unmapped addresses
      note("registers: unmapped addresses");
      unmapped = '{12'h007, 12'h008, 12'h011, 12'h0F1, 12'h0F2, 12'h0F6, 12'h0FF, 12'h200, 12'h201, 12'h7FF, 12'h900,
                   12'hFFF};
      foreach (unmapped[index])
        expect_read(unmapped[index], 32'd0, "unmapped read");
      model_write(ADDR_MAP, 32'hC0FF_EE00);
      foreach (unmapped[index])
        model_write(unmapped[index], 32'hFFFF_FFFF);
      check_error("unmapped writes");
      foreach (unmapped[index])
        expect_read(unmapped[index], 32'd0, "unmapped read after a write");
      expect_read(ADDR_MODE, 32'd0, "MODE after unmapped writes");
      expect_read(ADDR_WIDTH, 32'd2048, "WIDTH after unmapped writes");
      expect_read(ADDR_LAST_LINE, 32'd1535, "LAST_LINE after unmapped writes");
      expect_read(ADDR_MAP, 32'hC0FF_EE00, "map word 0 after unmapped writes");
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS after unmapped writes");

      // Check field masks and read-back
      note("registers: fields and read-back");
      model_write(ADDR_MODE, 32'hFFFF_FFFF);
      expect_read(ADDR_MODE, 32'h3, "MODE mask");
      model_write(ADDR_MODE, 32'hFFFF_FFFE);
      expect_read(ADDR_MODE, 32'h2, "MODE binned");
      model_write(ADDR_MODE, 32'h0000_0001);
      expect_read(ADDR_MODE, 32'h1, "MODE bank");
      model_write(ADDR_MODE, 32'h0);
      model_write(ADDR_LAST_LINE, 32'hFFFF_FFFF);
      expect_read(ADDR_LAST_LINE, 32'h7FF, "LAST_LINE mask");
      model_write(ADDR_LAST_LINE, 32'h0001_2345);
      expect_read(ADDR_LAST_LINE, 32'h345, "LAST_LINE field");
      model_write(ADDR_LAST_LINE, 32'd0);
      expect_read(ADDR_LAST_LINE, 32'd0, "LAST_LINE zero");
      model_write(ADDR_ID, 32'h0);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      model_write(ADDR_BIST, 32'h0000_0006);
      expect_read(ADDR_BIST, 32'd0, "BIST write without the start bit");
      check_error("field writes");

      // Walk valid widths
      valid_widths = '{16, 24, 1000, 2040, 2048, 64};
      foreach (valid_widths[index]) begin
        model_write(ADDR_WIDTH, 32'(valid_widths[index]));
        expect_read(ADDR_WIDTH, 32'(valid_widths[index]), "WIDTH read-back");
      end
      check_error("valid widths");

      // Walk invalid widths, each sticky until cleared
      note("registers: invalid widths and STATUS.error");
      invalid_widths = '{0, 8, 12, 17, 100, 2049, 2056, 4088, 4095};
      foreach (invalid_widths[index]) begin
        model_write(ADDR_WIDTH, 32'(invalid_widths[index]));
        expect_read(ADDR_WIDTH, 32'd64, $sformatf("WIDTH after the invalid value %0d", invalid_widths[index]));
        expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_ERROR, "STATUS.error after an invalid width");
        if (index == 0) begin
          model_write(ADDR_STATUS, 32'h0000_0000);
          expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_ERROR, "STATUS.error after writing 0");
          model_write(ADDR_STATUS, 32'hFFFF_FFFE);
          expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_ERROR, "STATUS.error after writing 1 to others");
        end
        model_write(ADDR_STATUS, 32'h1);
        expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS.error after W1C");
      end

      // Walk the inactive bank
      note("registers: map words");
      map = new();
      for (int index = 0; index < MAP_WORDS; index++)
        map.word[index] = random_word();
      map.word[1] = 32'hFFFF_FFFF;
      map.word[2] = 32'hAAAA_AAAA;
      map.word[3] = 32'h5555_5555;
      map.word[4] = 32'h0000_0000;
      map.word[5] = 32'h8000_0001;
      write_map_words(map, 0, MAP_WORDS);
      for (int index = 0; index < MAP_WORDS; index += 3)
        expect_read(ADDR_MAP + 12'(index), map.word[index], "map read-back");
      expect_read(ADDR_MAP + 12'd255, map.word[255], "last map word");
      for (int index = 1; index <= 5; index++)
        expect_read(ADDR_MAP + 12'(index), map.word[index], "map pattern word");
      check_error("map accesses");

      // Check back-to-back ordering
      note("registers: back-to-back accesses");
      model_write(ADDR_MAP + 12'd17, 32'h1111_1111);
      expect_read(ADDR_MAP + 12'd17, 32'h1111_1111, "map read right after its write");
      model_write(ADDR_MAP + 12'd17, 32'h2222_2222);
      model_write(ADDR_MAP + 12'd17, 32'h3333_3333);
      expect_read(ADDR_MAP + 12'd17, 32'h3333_3333, "second of two map writes");
      model_write(ADDR_MAP + 12'd18, 32'h4444_4444);
      expect_read(ADDR_MAP + 12'd17, 32'h3333_3333, "neighbour word kept");
      bank_word[1 - active_bank][17] = 32'h3333_3333;
      bank_word[1 - active_bank][18] = 32'h4444_4444;
      model_write(ADDR_MODE, 32'h2);
      expect_read(ADDR_MODE, 32'h2, "MODE right after its write");
      model_write(ADDR_WIDTH, 32'd20);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_ERROR, "STATUS right after an invalid width");
      model_write(ADDR_STATUS, 32'h1);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS right after W1C");

      // Load a map and apply width and height in the next accesses
      note("registers: map writes and APPLY back to back");
      map = sensor_map(6, 16, 6, 2);
      write_map_words(map, 0, 16);
      model_write(ADDR_MODE, {30'd0, 1'b0, 1'(1 - active_bank)});
      model_write(ADDR_WIDTH, 32'd32);
      model_write(ADDR_LAST_LINE, 32'd3);
      model_write(ADDR_APPLY, 32'd0);
      applied_bank = 1 - active_bank;
      applied_width = 32;
      applied_last_line = 3;
      applied_binned = 1'b0;
      wait_commit("back-to-back apply");
      good_frame("frame after back-to-back writes", TEXTURE_RANDOM, 100);
      model_write(ADDR_WIDTH, 32'd16);
      model_write(ADDR_APPLY, 32'd0);
      applied_width = 16;
      wait_commit("width then apply");
      good_frame("frame after a width change", TEXTURE_RANDOM, 100);

      // Check busy during a frame
      note("registers: busy and the stream error");
      configure(16, 30, 1'b0);
      plan = new();
      record = expect_frame("frame read as busy", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      fork
        play(plan);
        begin
          idle_clocks(30);
          expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED | 1 << STATUS_BUSY, "STATUS during a frame");
        end
      join
      wait_outputs(20000, "busy frame");
      idle_clocks(20);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after a frame");

      // Set the stream error and clear it with W1C
      configure(16, 5, 1'b0);
      plan = new();
      record = expect_frame("frame with an early tlast", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 100);
      plan.slot[record.beat_slot[5 * 8 + 3]].last = 1'b1;
      expect_cut(record, record.beat_slot[5 * 8 + 3]);
      play(plan);
      close_record(record, 40);
      wait_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, 20, "stream error set");
      model_write(ADDR_STATUS, 32'h0000_0001);
      repeat (10) @(negedge clk_cfg);
      expect_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, "stream error kept by writing bit 0");
      model_write(ADDR_STATUS, 32'h0000_0002);
      repeat (10) @(negedge clk_cfg);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "stream error cleared by W1C");

      // Check that idle beats without a start of frame are ignored
      plan = new();
      begin
        slot_t beat;
        beat = '{valid: 1'b1, user: 1'b0, last: 1'b0, data: 24'hABCDEF};
        for (int index = 0; index < 20; index++)
          plan.slot.push_back(beat);
      end
      play(plan);
      idle_clocks(100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "beats without a start of frame are ignored");
      good_frame("frame after ignored beats", TEXTURE_RANDOM, 100);
    endtask

    // Frame start that the block ignores
    function automatic void add_ignored_frame(stream_plan plan, int width, int lines);
      dms_frame frame;
      frame = make_frame(width, lines - 1, 1'b0, TEXTURE_RANDOM);
      add_lines(plan, null, frame, 0, lines - 1, 1, PADDING_BEATS);
    endfunction

    // Pixel reset during a frame and during register traffic
    // The reset falls the given number of clocks after six line periods, in the first flush line of a six-line frame.
    task automatic pixel_reset_in_traffic(int offset);
      stream_plan plan;
      frame_record record;
      bit [31:0] data;
      bit acknowledged;
      longint fall_cycle;
      note($sformatf("resets: pixel reset alone in mid-traffic, %0d clocks after six lines", offset));
      plan = new();
      record = expect_frame("frame cut by a pixel reset", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      stop_traffic = 1'b0;
      fork
        play(plan);
        begin
          while (!stop_traffic) begin
            cfg_access(1'b0, ADDR_MAP + 12'd255, '0, data, acknowledged);
            check(acknowledged, "map read around a pixel reset not acknowledged");
            check(data == 0 || data == bank_word[1 - active_bank][255],
                  $sformatf("map read around a pixel reset gave %h", data));
          end
        end
        begin
          idle_clocks(record.line_period * 6 + offset);
          #(real'(random_range(100, 4000)) / 1000.0);
          fall_cycle = pix_cycle;
          set_resets(1'b1, 1'b0, 1'b0);
          record.max_count = beats_triggered_by(record, fall_cycle - record.start_cycle + 2);
          record.min_count = beats_triggered_by(record, fall_cycle - record.start_cycle - PIPELINE_CLOCKS - 3);
          #(RESET_MINIMUM_NS);
          set_resets(1'b1, 1'b0, 1'b1);
          stop_traffic = 1'b1;
        end
      join
      close_record(record, 20);
      regs.error = 1'b1;
      reg_write(ADDR_STATUS, 32'h1);
      regs.error = 1'b0;
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after a pixel reset");
      good_frame("first frame after a pixel reset", TEXTURE_RANDOM, 100);
    endtask

    // Configuration reset during a frame and during register traffic
    task automatic config_reset_in_traffic();
      stream_plan plan;
      frame_record record;
      bit [31:0] data;
      bit acknowledged;
      note("resets: configuration reset alone in mid-traffic");
      plan = new();
      record = expect_frame("frame across a configuration reset", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      stop_traffic = 1'b0;
      fork
        play(plan);
        begin
          while (!stop_traffic) begin
            cfg_access(1'b0, ADDR_MAP + 12'd255, '0, data, acknowledged);
            if (acknowledged)
              check(data == bank_word[1 - active_bank][255], $sformatf("map read around a reset gave %h", data));
            if (rst_cfg_n !== 1'b1)
              wait (rst_cfg_n === 1'b1);
          end
        end
        begin
          idle_clocks(record.line_period * 3 + 5);
          #(real'(random_range(100, 4000)) / 1000.0);
          set_resets(1'b0, 1'b1, 1'b0);
          #(RESET_MINIMUM_NS);
          set_resets(1'b0, 1'b1, 1'b1);
          stop_traffic = 1'b1;
        end
      join
      wait_outputs(20000, "configuration reset");
      after_config_reset();
      good_frame("first frame after a configuration reset", TEXTURE_RANDOM, 100);
    endtask

    // Registers return to defaults, the pixel domain keeps its settings
    task automatic after_config_reset();
      regs.reset();
      expect_read(ADDR_MODE, 32'd0, "MODE after a configuration reset");
      expect_read(ADDR_WIDTH, 32'd2048, "WIDTH after a configuration reset");
      expect_read(ADDR_LAST_LINE, 32'd1535, "LAST_LINE after a configuration reset");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after a configuration reset");
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
      model_write(ADDR_WIDTH, 32'(active_width));
      model_write(ADDR_LAST_LINE, 32'(active_last_line));
    endtask

    // First accesses and frames right after each reset
    task automatic first_after_reset();
      bit [31:0] data;
      bit acknowledged;
      stream_plan plan;

      // Hold a request during a configuration reset, then access in its first free cycle
      note("resets: first access after a configuration reset");
      fork
        reset_config(RESET_MINIMUM_NS);
        begin
          repeat (3) @(negedge clk_cfg);
          cfg_req = 1'b1;
          -> input_update;
          cfg_we = 1'b0;
          -> input_update;
          cfg_addr = ADDR_ID;
          -> input_update;
          repeat (8) @(negedge clk_cfg);
          check(cfg_ack !== 1'b1, "request acknowledged in a configuration reset");
          cfg_req = 1'b0;
          -> input_update;
          cfg_addr = '0;
          -> input_update;
        end
      join
      host_active = 1'b1;
      @(negedge clk_cfg);
      cfg_req = 1'b1;
      -> input_update;
      cfg_we = 1'b0;
      -> input_update;
      cfg_addr = ADDR_ID;
      -> input_update;
      acknowledged = 1'b0;
      for (int cycle = 0; cycle < 100 && !acknowledged; cycle++) begin
        @(negedge clk_cfg);
        if (cfg_ack === 1'b1) begin
          acknowledged = 1'b1;
          data = cfg_rdata;
        end
      end
      cfg_req = 1'b0;
      -> input_update;
      cfg_addr = '0;
      -> input_update;
      host_active = 1'b0;
      check(acknowledged && data == ID_VALUE, $sformatf("first access after a configuration reset read %h", data));
      after_config_reset();

      // Start a frame and a map read in the first cycles after a pixel reset
      note("resets: first frame and access after a pixel reset");
      plan = new();
      add_ignored_frame(plan, active_width, active_last_line + 1);
      fork
        begin
          reset_pixel(RESET_MINIMUM_NS);
          play(plan);
        end
        begin
          #(RESET_MINIMUM_NS);
          cfg_access(1'b0, ADDR_MAP + 12'd255, '0, data, acknowledged);
          check(acknowledged, "first access after a pixel reset not acknowledged");
          reg_read(ADDR_STATUS, data);
          if (data[STATUS_ERROR]) begin
            note("first map read after a pixel reset was refused");
            reg_write(ADDR_STATUS, 32'h1);
          end
        end
      join
      idle_clocks(100);
      check(records.size() == 0, "bench error: records left");
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "frame before the first commit left no stream error");
      good_frame("first frame after a pixel reset", TEXTURE_RANDOM, 100);
    endtask

    // Refusals while the pixel domain is in reset
    task automatic refusals_in_pixel_reset();
      bit [31:0] data;
      bit acknowledged;
      note("resets: accesses while the pixel domain is in reset");

      // Give the word that the refused write aims at a known value first
      // A netlist run starts from random memory contents, so the word is known only once written.
      model_write(ADDR_MAP + 12'd3, 32'h1357_9BDF);
      bank_word[1 - active_bank][3] = 32'h1357_9BDF;
      bank_known[1 - active_bank][3] = 1'b1;
      set_resets(1'b1, 1'b0, 1'b0);
      repeat (4) @(negedge clk_cfg);
      expect_status(1 << STATUS_PIX_RESET, 1 << STATUS_PIX_RESET, "STATUS.pix_reset");
      pixel_state.in_reset = 1'b1;
      void'(regs.read_refused(ADDR_MAP, pixel_state));
      cfg_access(1'b0, ADDR_MAP, '0, data, acknowledged);
      check(acknowledged && data == 0, $sformatf("map read in a pixel reset gave %h", data));
      check_error("map read in a pixel reset");
      model_write(ADDR_MAP + 12'd3, 32'h7777_7777);
      check_error("map write in a pixel reset");
      model_write(ADDR_APPLY, 32'd0);
      check_error("APPLY in a pixel reset");
      model_write(ADDR_BIST, 32'd1);
      check_error("BIST start in a pixel reset");
      model_write(ADDR_STATUS, 32'h2);
      check_error("stream error clear in a pixel reset");
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
      check_error("MODE write in a pixel reset");
      pixel_state.in_reset = 1'b0;
      set_resets(1'b1, 1'b0, 1'b1);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      expect_read(ADDR_MAP + 12'd3, bank_word[1 - active_bank][3], "map word after a refused write");
      expect_read(ADDR_BIST, 32'd0, "BIST after a refused start");
      good_frame("frame after refusals", TEXTURE_RANDOM, 100);
    endtask

    // One reset asserted at a given clock of a map write's transfer
    task automatic reset_in_transfer(bit pixel, int offset);
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      bit [31:0] status;
      bit acknowledged;
      int word;
      word = 100 + random_range(0, 15);
      old_value = bank_word[1 - active_bank][word];
      new_value = ~old_value ^ 32'(offset);
      fork
        cfg_access(1'b1, ADDR_MAP + 12'(word), new_value, data, acknowledged);
        begin
          @(posedge cfg_req);
          idle_clocks(offset);
          #(real'(random_range(100, 4000)) / 1000.0);
          if (pixel)
            reset_pixel(RESET_MINIMUM_NS);
          else
            reset_config(RESET_MINIMUM_NS);
        end
      join
      if (pixel) begin
        check(acknowledged, $sformatf("map write with a pixel reset at clock %0d not acknowledged", offset));
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_ERROR])
          reg_write(ADDR_STATUS, 32'h1);
        wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                    "configured after a pixel reset");
      end else begin
        wait (rst_cfg_n === 1'b1);
        after_config_reset();
        status = '0;
      end
      reg_read(ADDR_MAP + 12'(word), data);
      if (acknowledged && !status[STATUS_ERROR])
        check(data == new_value, $sformatf("acknowledged map write lost (reset at clock %0d)", offset));
      else
        check(data == new_value || data == old_value, $sformatf("map word %h after a reset at clock %0d", data,
                                                                offset));
      bank_word[1 - active_bank][word] = data;
      note($sformatf("%s reset at clock %0d of a map write: %s, %s, word %s", choose(pixel, "pixel", "configuration"),
                     offset, choose(acknowledged, "acknowledged", "no acknowledge"),
                     choose(status[STATUS_ERROR], "refused", "no error"), choose(data == new_value, "written", "kept")));
      good_frame($sformatf("frame after a %s reset at clock %0d", choose(pixel, "pixel", "configuration"), offset),
                 TEXTURE_RANDOM, 60);
    endtask

    // Both resets together from a random point
    task automatic both_resets_random();
      stream_plan plan;
      frame_record record;
      bit [31:0] data;
      bit acknowledged;
      plan = new();
      record = expect_frame("frame cut by both resets", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      record.min_count = 0;
      stop_traffic = 1'b0;
      fork
        play(plan);
        begin
          while (!stop_traffic) begin
            cfg_access(1'b0, ADDR_MAP + 12'(random_range(0, 255)), '0, data, acknowledged);
            if (rst_cfg_n !== 1'b1)
              wait (rst_cfg_n === 1'b1 || stop_traffic);
          end
        end
        begin
          idle_clocks(random_range(10, record.line_period * (active_last_line + 1)));
          #(real'(random_range(100, 8000)) / 1000.0);
          record.max_count = beats_triggered_by(record, pix_cycle - record.start_cycle + 2);
          reset_both(RESET_MINIMUM_NS);
          stop_traffic = 1'b1;
        end
      join
      close_record(record, 20);
      forget_settings();
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after both resets");
      expect_read(ADDR_MODE, 32'd0, "MODE after both resets");
      expect_read(ADDR_WIDTH, 32'd2048, "WIDTH after both resets");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after both resets");
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      good_frame("first frame after both resets", TEXTURE_RANDOM, 60);
    endtask

    task automatic test_resets();
      int transfer_cfg;
      int transfer_pix;
      bit [31:0] data;
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      write_map_words(sensor_map(6, 16, 4, 0), 100, 16);
      write_map_words(sensor_map(6, 16, 4, 0), 255, 1);

      // Each reset alone in traffic
      // The pixel reset is swept over one line period, so that its third edge meets every clock of an output row.
      for (int offset = 0; offset < active_width / 2 + PADDING_BEATS; offset++)
        pixel_reset_in_traffic(offset);
      config_reset_in_traffic();
      first_after_reset();
      refusals_in_pixel_reset();

      // Measure one map write through the bridge
      reg_write(ADDR_MAP + 12'd99, bank_word[1 - active_bank][99]);
      transfer_cfg = access_cycles;
      transfer_pix = int'(real'(transfer_cfg) * CFG_PERIOD_NS / pix_period_ns) + 3;
      note($sformatf("resets: a map write takes %0d clk_cfg cycles, sweeping %0d clk_pix clocks", transfer_cfg,
                     transfer_pix));

      // Sweep each reset over the transfer
      for (int offset = 0; offset <= transfer_pix; offset++)
        reset_in_transfer(1'b1, offset);
      for (int offset = 0; offset <= transfer_pix; offset++)
        reset_in_transfer(1'b0, offset);

      // Both together from random points
      for (int trial = 0; trial < 3; trial++) begin
        note($sformatf("resets: both resets together, trial %0d", trial));
        both_resets_random();
      end
      reg_read(ADDR_ID, data);
      check(data == ID_VALUE, "ID at the end");
    endtask

    // BIST: pass, refusal, dropped frame
    task automatic test_bist();
      bit [31:0] data;
      bit acknowledged;
      stream_plan plan;
      frame_record record;
      dms_map zero_map;
      realtime limit;
      realtime start_acknowledged;
      bit seen_running;
      load_map(sensor_map(6, 16, 4, 0), 20, 32, 5, 1'b0);
      good_frame("frame before BIST", TEXTURE_RANDOM, 100);

      // Refuse a start during a frame
      note("bist: start refused during a frame");
      configure(32, 19, 1'b0);
      plan = new();
      record = expect_frame("frame with a refused BIST start", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      fork
        play(plan);
        begin
          idle_clocks(60);
          pixel_state.idle = 1'b0;
          model_write(ADDR_BIST, 32'd1);
          check_error("BIST start during a frame");
          expect_read(ADDR_BIST, 32'd0, "BIST after a refused start");
          pixel_state.idle = 1'b1;
        end
      join
      wait_outputs(20000, "refused BIST");
      configure(32, 5, 1'b0);

      // Run BIST with a frame and a map access inside it
      note("bist: run with a frame and a map read during it");
      model_write(ADDR_BIST, 32'd1);
      start_acknowledged = $realtime;
      pixel_state.bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      plan = new();
      add_ignored_frame(plan, 32, 6);
      fork
        begin
          idle_clocks(10);
          play(plan);
        end
        begin
          reg_read(ADDR_BIST, data);
          seen_running = data[BIST_RUNNING];
          check(data[BIST_DONE] == 0, "BIST done at its start");
          void'(regs.read_refused(ADDR_MAP, pixel_state));
          cfg_access(1'b0, ADDR_MAP, '0, data, acknowledged);
          check(acknowledged && data == 0, $sformatf("map read during BIST gave %h", data));
          check_error("map read during BIST");
          model_write(ADDR_MAP + 12'd1, 32'h1234_5678);
          check_error("map write during BIST");
          model_write(ADDR_BIST, 32'd1);
          check_error("BIST start while BIST runs");
        end
      join

      // Check the length of the march
      // The start takes effect before its acknowledge, and BIST reads lag the pixel domain by up to three clk_cfg
      // cycles, so 64 clocks on either side of the length leave room for both.
      note($sformatf("bist: read %0d clocks after the start's acknowledge", BIST_CLOCKS - 64));
      wait_until(start_acknowledged + (BIST_CLOCKS - 64) * pix_period_ns);
      reg_read(ADDR_BIST, data);
      check(data == (1 << BIST_RUNNING), $sformatf("BIST %h %0d clocks after the start, expected running",
                                                   data, BIST_CLOCKS - 64));
      wait_until(start_acknowledged + (BIST_CLOCKS + 64) * pix_period_ns);
      reg_read(ADDR_BIST, data);
      check(data == (1 << BIST_DONE), $sformatf("BIST %h %0d clocks after the start, expected done", data,
                                                BIST_CLOCKS + 64));
      limit = $realtime + 400000.0;
      forever begin
        reg_read(ADDR_BIST, data);
        if (data[BIST_RUNNING])
          seen_running = 1'b1;
        if (data[BIST_DONE] || $realtime > limit)
          break;
        repeat (50) @(negedge clk_cfg);
      end
      pixel_state.bist_running = 1'b0;
      pixel_state.idle = 1'b1;
      note($sformatf("bist: BIST register %h", data));
      check(seen_running, "BIST never read as running");
      check(data == (1 << BIST_DONE), $sformatf("BIST result %h, expected done and no failure", data));
      check(records.size() == 0, "bench error: records left");
      expect_status(1 << STATUS_BIST_DROP | 1 << STATUS_STREAM_ERROR | 1 << STATUS_ERROR, 1 << STATUS_BIST_DROP,
                    "frame during BIST dropped and flagged");
      model_write(ADDR_STATUS, 32'h4);
      repeat (10) @(negedge clk_cfg);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "bist_drop cleared by W1C");

      // March C- leaves every map word at zero
      note("bist: frame on the maps as BIST left them");
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < MAP_WORDS; index++)
          bank_word[bank][index] = '0;
      expect_read(ADDR_MAP + 12'd7, 32'd0, "inactive map word after BIST");
      zero_map = new();
      good_frame("first frame after BIST", TEXTURE_RANDOM, 100);
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      good_frame("frame on a reloaded map", TEXTURE_RANDOM, 100);
      expect_read(ADDR_BIST, 1 << BIST_DONE, "BIST done stays");

      // Check that a configuration reset keeps the result and a pixel reset clears it
      note("bist: result after each reset");
      reset_config(RESET_MINIMUM_NS);
      after_config_reset();
      expect_read(ADDR_BIST, 1 << BIST_DONE, "BIST after a configuration reset");
      reset_pixel(RESET_MINIMUM_NS);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      expect_read(ADDR_BIST, 32'd0, "BIST after a pixel reset");
    endtask

    // Broken stream, then a good frame
    task automatic broken_case(string name, int kind);
      stream_plan plan;
      frame_record record;
      int line;
      int beats_per_line;
      int error_slot;
      beats_per_line = active_width / 2;
      plan = new();
      record = expect_frame(name, active_frame(TEXTURE_RANDOM), active_map());
      line = random_range(1, active_last_line - 1);
      case (kind)
        0: begin
          add_frame(plan, record, 200);
          error_slot = record.beat_slot[line * beats_per_line + random_range(0, beats_per_line - 2)];
          plan.slot[error_slot].last = 1'b1;
        end
        1: begin
          add_frame(plan, record, 200);
          error_slot = record.beat_slot[line * beats_per_line + beats_per_line - 1];
          plan.slot[error_slot].last = 1'b0;
        end
        default: begin
          add_lines(plan, record, record.frame, 0, line, 1, PADDING_BEATS);
          plan.idle(kind - 2);
          error_slot = plan.size();
          add_lines(plan, null, record.frame, line + 1, active_last_line, 1, PADDING_BEATS);
          plan.idle(200);
        end
      endcase
      expect_cut(record, error_slot);
      note($sformatf("broken: %s at line %0d", name, line));
      play(plan);
      close_record(record, 40);
      expect_status(1 << STATUS_STREAM_ERROR | 1 << STATUS_BUSY, 1 << STATUS_STREAM_ERROR, "stream error after a cut");
      model_write(ADDR_STATUS, 32'h2);
      good_frame($sformatf("good frame after %s", name), TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after a good frame");
    endtask

    task automatic test_broken();
      stream_plan plan;
      frame_record record;
      frame_record late;
      dms_frame frame;
      int error_slot;
      load_map(sensor_map(8, 16, 6, 2), 12, 32, 7, 1'b0);
      good_frame("first good frame", TEXTURE_RANDOM, 100);
      broken_case("early tlast", 0);
      broken_case("missing tlast", 1);
      broken_case("beat in the first padding clock", 2);
      broken_case("beat in the second padding clock", 3);

      // Early start of frame in the middle of a frame
      note("broken: early start of frame");
      plan = new();
      record = expect_frame("frame cut by an early start", active_frame(TEXTURE_RANDOM), active_map());
      add_lines(plan, record, record.frame, 0, 5, 1, PADDING_BEATS);
      plan.idle(PADDING_BEATS);
      error_slot = plan.size();
      expect_cut(record, error_slot);
      add_ignored_frame(plan, active_width, active_last_line + 1);
      plan.idle(200);
      play(plan);
      close_record(record, 40);
      expect_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, "stream error after an early start");
      model_write(ADDR_STATUS, 32'h2);
      good_frame("good frame after an early start", TEXTURE_RANDOM, 100);

      // A last line too large, corrected while the frame waits
      note("broken: last line too large, then corrected");
      configure(32, 11, 1'b0);
      plan = new();
      frame = active_frame(TEXTURE_RANDOM);
      record = expect_frame("frame of 8 lines against 12", frame, active_map());
      add_lines(plan, record, frame, 0, 7, 1, PADDING_BEATS);
      plan.idle(minimum_vertical_blank(32));
      error_slot = plan.size();
      expect_cut(record, error_slot);
      add_ignored_frame(plan, 32, 8);
      plan.idle(minimum_vertical_blank(32));
      fork
        play(plan);
        begin
          idle_clocks(40);
          apply_settings(32, 7, 1'b0, active_bank);
        end
      join
      close_record(record, 40);
      wait_commit("corrected last line");
      expect_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, "stream error after a long last line");
      model_write(ADDR_STATUS, 32'h2);
      good_frame("good frame on the corrected last line", TEXTURE_RANDOM, 100);

      // Start of frame during the flush
      note("broken: start of frame during the flush");
      plan = new();
      record = expect_frame("frame whose flush is interrupted", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, minimum_vertical_blank(32) / 2);
      add_ignored_frame(plan, 32, 8);
      plan.idle(minimum_vertical_blank(32));
      play(plan);
      wait_outputs(20000, "start during the flush");
      expect_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, "stream error after a start in the flush");
      model_write(ADDR_STATUS, 32'h2);
      good_frame("good frame after a start in the flush", TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status at the end");
    endtask

  endclass

  bench_sequencer sequencer;

  // Watchdog
  initial begin
    real limit_us;
    wait (settings_ready);
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 3000.0;
    #(limit_us * 1000.0);
    $display("[%10.1f ns] FAIL watchdog expired after %0.0f us", $realtime, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    regs = new();
    sequencer = new();
    error_count = 0;
    output_beats = 0;
    input_valid_cycles = 0;
    worst_latency = -NEVER;
    latency_measured = 1'b0;
    output_checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    pix_cycle = 0;
    pix_reset_edges = 0;
    pix_release_edges = 0;
    pix_reset_length = 0;
    cfg_reset_edges = 0;
    cfg_release_edges = 0;
    cfg_reset_length = 0;
    output_reset_seen = 1'b0;
    request_acks = 0;
    request_cut = 1'b0;
    request_acked = 1'b0;
    previous_ack = 1'b0;
    previous_request = 1'b0;
    host_active = 1'b0;
    last_output_cycle = 0;
    last_output_time = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < MAP_WORDS; index++) begin
        bank_word[bank][index] = '0;
        bank_known[bank][index] = 1'b0;
      end
    // Start with both resets high, so that asserting them is an edge for every asynchronous reset
    rst_pix_n = 1'b1;
    -> input_update;
    rst_cfg_n = 1'b1;
    -> input_update;
    s_axis_tdata = '0;
    -> input_update;
    s_axis_tvalid = 1'b0;
    -> input_update;
    s_axis_tuser = 1'b0;
    -> input_update;
    s_axis_tlast = 1'b0;
    -> input_update;
    cfg_req = 1'b0;
    -> input_update;
    cfg_we = 1'b0;
    -> input_update;
    cfg_addr = '0;
    -> input_update;
    cfg_wdata = '0;
    -> input_update;
    scan_en = 1'b0;
    -> input_update;
    scan_mode = 1'b0;
    -> input_update;
    scan_in = '0;
    -> input_update;
    wait (settings_ready);
    sequencer.start_up();
    case (test_name)
      "model": sequencer.test_model();
      "workload": sequencer.test_workload();
      "binned": sequencer.test_binned();
      "blanking": sequencer.test_blanking();
      "borders": sequencer.test_borders();
      "mapswap": sequencer.test_mapswap();
      "modechange": sequencer.test_modechange();
      "registers": sequencer.test_registers();
      "resets": sequencer.test_resets();
      "bist": sequencer.test_bist();
      "broken": sequencer.test_broken();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks
    sequencer.idle_clocks(50);
    check(records.size() == 0, $sformatf("%0d expected frames never came out", records.size()));
    if (latency_measured) begin
      $display("FIGURE latency_beyond_four_lines %0d", worst_latency);
      check(worst_latency <= LATENCY_BOUND, $sformatf("latency 4 lines + %0d clocks over the bound", worst_latency));
    end
    note($sformatf("%0d output beats checked, %0d failures", output_beats, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
