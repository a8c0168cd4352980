// Rana-DMS top-level testbench

module rana_dms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dms_model_pkg::*;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 320.0;
  localparam int POWER_RUN_CYCLES = 50000;
  localparam int RESET_FRAME_LINES = 6;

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
    longint start_ps;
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
      start_ps = 0;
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
    int flag_slot [$];
    int flag_cause [$];
    int idle_slot [$];
    int idle_after_lo [$];
    int idle_after_hi [$];
    int idle_level [$];
    longint idle_first [$];

    // Beat at which the pixel domain raises a STATUS flag
    function void flag(int index, int cause);
      flag_slot.push_back(index);
      flag_cause.push_back(cause);
    endfunction

    // Beat after which the pixel domain goes idle between two numbers of clocks, which sets STATUS.idle, or may set
    // it where the level is open
    function void idle_end(int index, int after_lo, int after_hi, int level);
      idle_slot.push_back(index);
      idle_after_lo.push_back(after_lo);
      idle_after_hi.push_back(after_hi);
      idle_level.push_back(level);
    endfunction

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
  logic cfg_irq;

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

  // Instantiate the level's top, which the design description names
  `DMS_TOP dut (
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
    .cfg_irq(cfg_irq),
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

  // Interrupt monitor state
  // The model gives cfg_irq after every clk_cfg edge, or leaves it open only where the interface document allows
  // a range. Each sample is judged a few edges late, because the acknowledge of a clearing write tells only
  // afterwards when bits 1 and 2 may have fallen. An open value is not a pass by default: the first sample that
  // decides it closes the range, and every later sample is compared exactly.
  localparam longint CFG_PERIOD_PS = 20000;
  localparam int IRQ_JUDGE_DELAY = 4;
  localparam int IRQ_FOLD_MARGIN = 16;
  localparam int HOLD_EDGES_MAX = 4000;

  // Clock edges that the pixel domain may take to raise stream_error or bist_drop after the offending beat
  // The interface document gives no figure for this, so the bench allows the beat's own edge and three more.
  localparam int FLAG_CLOCKS_MAX = 3;

  typedef struct {
    bit active;
    bit acknowledged;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    int hint;
    bit hint_forced;
    longint request_ps;
    longint take_edge;
  } irq_access_t;

  dms_irq_model irq_model;
  longint cfg_edge;
  longint cfg_first_ps;
  longint pix_half_ps;
  bit irq_started;
  longint irq_judged;
  bit irq_sample [longint];
  bit irq_forced [longint];
  int irq_failures;
  bit cfg_reset_fell;
  longint cfg_release_edge;
  longint cfg_rise_ps;
  bit cfg_view_suppressed;
  irq_access_t irq_access;
  int next_hint;
  bit next_hint_forced;
  bit hint_given;
  longint host_request_edge;
  longint host_ack_edge;
  longint last_flag_ps;
  longint bist_started_ps;

  // Access whose refusal is open until a STATUS read tells it
  bit irq_hold;
  irq_access_t hold_access;
  longint hold_edge;
  int hold_resolution;

  bit strict_in_flight;

  // Idle bit of revision 0x03
  // The bench opens a window for the bit whenever it starts something that can make the pixel domain go idle
  // (a frame, an APPLY, a BIST start, a reset), and a STATUS read that shows the pixel domain idle and configured,
  // with nothing of the bench's still running, closes the windows a few edges later. The bit is then open until a
  // read decides it. The idle checks instead post each set themselves, at the edges that the interface document
  // gives, and count the sets and cfg_irq rises.
  localparam longint IDLE_OPEN_END = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int IDLE_SETTLE_EDGES = 8;
  localparam bit [31:0] CAUSES_02_MASK = 32'h0000_0087;
  bit idle_exact;
  int idle_active;
  bit idle_bist_running;

  // Last pixel reset, its third edge, its release and the third edge after it
  bit pix_reset_known;
  longint pix_fall_ps;
  longint pix_t3_ps;
  longint pix_rise_ps;
  longint pix_tr3_ps;
  int irq_pix_low_edges;
  int irq_pix_high_edges;

  // Reporting
  // A run stops at its fail_limit-th failure, 40 unless +fail_limit=N gives another count.
  int fail_limit = 40;

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%10.1f ns] FAIL %s", $realtime, text);
    $error("%s", text);
    if (error_count >= fail_limit) begin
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
    strict_in_flight = $test$plusargs("strict_in_flight");
    if (!$value$plusargs("fail_limit=%d", fail_limit))
      fail_limit = 40;
    cfg_first_ps = longint'(cfg_phase_ns * 1000.0) + CFG_PERIOD_PS / 2;
    pix_half_ps = longint'(pix_period_ns * 500.0);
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
    realtime moment;
    moment = $realtime;
    now_ps = longint'(moment * 1000.0);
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
    if (cfg_checks_on && cfg_irq !== 1'b0)
      fail($sformatf("cfg_irq %b right after rst_cfg_n falls", cfg_irq));
  end

  // Interrupt monitor
  // Time in picoseconds
  // The time goes through a variable first, because Verilator scales $realtime to whole nanoseconds inside an
  // expression.
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  function automatic longint cfg_edge_ps(longint edge_index);
    return cfg_first_ps + (edge_index - 1) * CFG_PERIOD_PS;
  endfunction

  // Index of the first clk_cfg rising edge strictly after a time
  function automatic longint cfg_edge_after(longint time_ps);
    if (time_ps < cfg_first_ps)
      return 1;
    return (time_ps - cfg_first_ps) / CFG_PERIOD_PS + 2;
  endfunction

  function automatic longint pix_period_ps();
    return 2 * pix_half_ps;
  endfunction

  // Time of the next clk_pix rising edge at or after a time
  function automatic longint pix_edge_from(longint time_ps);
    longint period;
    period = pix_period_ps();
    if (time_ps <= pix_half_ps)
      return pix_half_ps;
    return pix_half_ps + ((time_ps - pix_half_ps + period - 1) / period) * period;
  endfunction

  function automatic void irq_fail(string text);
    irq_failures++;
    fail(text);
  endfunction

  // Open a window in which the idle bit may be set
  function automatic void idle_open();
    if (!irq_started || idle_exact)
      return;
    irq_model.idle_set(cfg_edge, IDLE_OPEN_END, LEVEL_OPEN);
  endfunction

  // Edge at which the idle bit is set after busy falls at a clk_pix edge, the earliest or the latest
  // The crossing takes up to one pixel period, so the first clk_cfg edge after the fall samples it for certain only
  // when it comes that long after it. busy reads 0 after the edge that follows the sampling edge, and the bit is set
  // at the next.
  function automatic longint idle_set_edge(longint fall_ps, bit latest);
    return cfg_edge_after(latest ? fall_ps + pix_period_ps() - 1 : fall_ps) + 2;
  endfunction

  // Close the open windows at an edge
  function automatic void idle_settle(longint last_edge);
    dms_level level;
    level = irq_model.status[CAUSE_IDLE];
    foreach (level.changes[index])
      if (level.changes[index].hi == IDLE_OPEN_END) begin
        level.changes[index].hi = last_edge;
        level.changes[index].order_hi = last_edge;
      end
  endfunction

  function automatic bit pixel_domain_busy_with_reset();
    return rst_pix_n !== 1'b1 || (pix_reset_known && pix_tr3_ps < 0);
  endfunction

  // Pixel-domain flag set between two times
  // The bit reads 1 two to three clk_cfg cycles after the clk_pix edge that sets the flag, so after edge
  // n + 1 at the earliest and after edge n + 2 at the latest, n being the first edge after the flag.
  function automatic void post_pixel_flag(int cause, longint lo_ps, longint hi_ps);
    if (!irq_started || pixel_domain_busy_with_reset())
      return;
    last_flag_ps = lo_ps;
    irq_model.pixel_flag[cause].add_ordered(lo_ps, hi_ps, LEVEL_HIGH, lo_ps, hi_ps);
    if (!cfg_view_suppressed)
      irq_model.status[cause].add_ordered(cfg_edge_after(lo_ps) + 1, cfg_edge_after(hi_ps) + 2, LEVEL_HIGH, lo_ps,
                                          hi_ps);
  endfunction

  // BIST.done rising between two times
  // BIST.done reads 1 two to three cycles after it rises, and STATUS.bist_end is set one cycle later.
  function automatic void post_bist_end(longint lo_ps, longint hi_ps, int value);
    longint lo;
    longint hi;
    lo = cfg_edge_after(lo_ps) + 2;
    hi = cfg_edge_after(hi_ps) + 3;
    if (!cfg_view_suppressed)
      irq_model.status[CAUSE_BIST_END].add_ordered(lo, hi, value, lo, hi);
  endfunction

  // A BIST start takes effect in the pixel domain after its request and before its acknowledge, and the march
  // takes exactly BIST_CLOCKS clk_pix cycles from there. A start whose refusal is open may or may not run.
  function automatic void post_bist_start(longint request_ps, longint ack_ps, bit certain);
    longint run_ps;
    run_ps = longint'(BIST_CLOCKS) * pix_period_ps();
    irq_model.pixel_flag[CAUSE_BIST_END].add_ordered(request_ps, ack_ps, certain ? LEVEL_LOW : LEVEL_OPEN,
                                                     request_ps, ack_ps);
    irq_model.pixel_flag[CAUSE_BIST_END].add_ordered(request_ps + run_ps, ack_ps + run_ps,
                                                     certain ? LEVEL_HIGH : LEVEL_OPEN, request_ps + run_ps,
                                                     ack_ps + run_ps);
    post_bist_end(request_ps + run_ps, ack_ps + run_ps, certain ? LEVEL_HIGH : LEVEL_OPEN);
  endfunction

  // Pixel reset at its third edge: flags and BIST results clear
  // Bits 1 and 2 read 0 two to three cycles later. A run that the reset cuts never ends.
  function automatic void pixel_reset_acts(longint t3_ps);
    longint first;
    dms_level level;
    first = cfg_edge_after(t3_ps);
    for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_END; cause++) begin
      irq_model.pixel_flag[cause].drop_after(t3_ps);
      irq_model.pixel_flag[cause].set_at(t3_ps, LEVEL_LOW, t3_ps);
    end
    if (cfg_view_suppressed)
      return;
    for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
      irq_model.status[cause].drop_after(t3_ps);
      irq_model.status[cause].add_ordered(first + 1, first + 2, LEVEL_LOW, t3_ps, t3_ps);
    end
    level = irq_model.status[CAUSE_BIST_END];
    for (int index = level.changes.size() - 1; index >= 0; index--) begin
      if (level.changes[index].value != LEVEL_HIGH || level.changes[index].hi <= first + 3)
        continue;
      if (level.changes[index].lo > first + 3) begin
        level.changes.delete(index);
      end else begin
        level.changes[index].hi = first + 3;
        level.changes[index].value = LEVEL_OPEN;
      end
    end
  endfunction

  // Whether the pixel domain is in reset as the configuration half sees it during an access
  // STATUS.pix_reset reads 1 from two to three cycles after the third edge of a pixel reset to two to three cycles
  // after the third edge after its release, and an access that meets a change of it may go either way. A pixel
  // reset that falls during the access refuses it when the pixel domain enters reset before it can have seen the
  // request. The interface document does not say up to which point of the crossing a later reset still turns the
  // access into a refusal, so there the outcome is left open and taken from the STATUS read that follows.
  function automatic int pixel_reset_seen(irq_access_t access, longint ack_edge);
    longint ack_ps;
    longint in_from;
    ack_ps = cfg_edge_ps(ack_edge);
    if (!pix_reset_known)
      return LEVEL_OPEN;
    if (pix_fall_ps > ack_ps)
      return LEVEL_LOW;

    // Read the interface document's table literally with +strict_in_flight: any fall before the acknowledge refuses
    if (strict_in_flight && pix_fall_ps >= access.request_ps)
      return LEVEL_HIGH;

    // The pixel domain entered reset before it could have seen the request
    if (pix_fall_ps >= access.request_ps && pix_t3_ps >= 0
        && pix_t3_ps < cfg_edge_ps(access.take_edge) + pix_period_ps())
      return LEVEL_HIGH;
    if (pix_fall_ps > access.request_ps - 3 * CFG_PERIOD_PS)
      return LEVEL_OPEN;
    if (pix_t3_ps < 0)
      return LEVEL_OPEN;
    in_from = cfg_edge_after(pix_t3_ps) + 2;
    if (pix_rise_ps < 0 || pix_rise_ps > ack_ps)
      return (access.take_edge - 1 >= in_from) ? LEVEL_HIGH : LEVEL_OPEN;
    if (pix_tr3_ps < 0)
      return LEVEL_OPEN;
    if (access.take_edge - 1 >= cfg_edge_after(pix_tr3_ps) + 2)
      return LEVEL_LOW;
    if (access.take_edge - 1 >= in_from && ack_edge <= cfg_edge_after(pix_tr3_ps))
      return LEVEL_HIGH;
    return LEVEL_OPEN;
  endfunction

  function automatic bit needs_pixel_domain(irq_access_t access);
    if (access.address[11:8] == 4'h1)
      return 1'b1;
    if (!access.write)
      return 1'b0;
    return access.address == ADDR_APPLY || (access.address == ADDR_BIST && access.data[0])
           || (access.address == ADDR_STATUS && (access.data[STATUS_STREAM_ERROR] || access.data[STATUS_BIST_DROP]));
  endfunction

  // Refusal of an acknowledged access
  function automatic int predicted_refusal(irq_access_t access, longint ack_edge);
    int seen;
    if (!needs_pixel_domain(access))
      return (access.write && access.address == ADDR_WIDTH && !regs.width_valid(access.data & WIDTH_MASK))
             ? LEVEL_HIGH : LEVEL_LOW;
    if (access.hint_forced)
      return access.hint;
    seen = pixel_reset_seen(access, ack_edge);
    if (seen == LEVEL_HIGH)
      return LEVEL_HIGH;
    if (seen == LEVEL_OPEN)
      return LEVEL_OPEN;
    return access.hint;
  endfunction

  // Effect of an access on the model
  function automatic void apply_access(irq_access_t access, longint ack_edge, int refused);
    irq_model.access_done(ack_edge, access.write, access.address, access.data, refused, access.request_ps,
                          cfg_edge_ps(ack_edge));
    if (access.write && access.address == ADDR_BIST && access.data[0] && refused != LEVEL_HIGH)
      post_bist_start(access.request_ps, cfg_edge_ps(ack_edge), refused == LEVEL_LOW);
  endfunction

  // Check one read against the model
  // Read data is taken at the acknowledge edge, from the value after that edge or the one before. The interface
  // document does not say which, so both are allowed.
  function automatic void check_read(bit [11:0] address, longint ack_edge, bit [31:0] data);
    int prior;
    int later;
    int seen;
    if (address == ADDR_STATUS && !idle_exact && idle_active == 0 && !idle_bist_running
        && !data[STATUS_BUSY] && data[STATUS_CONFIGURED] && !data[STATUS_PIX_RESET] && rst_pix_n === 1'b1)
      idle_settle(ack_edge + IDLE_SETTLE_EDGES);
    if (address == ADDR_STATUS) begin
      for (int cause = 0; cause < CAUSES; cause++) begin
        prior = irq_model.status[cause].at(ack_edge - 1);
        later = irq_model.status[cause].at(ack_edge);
        seen = level_of(data[CAUSE_BIT[cause]]);
        if (prior != LEVEL_OPEN && later != LEVEL_OPEN && seen != prior && seen != later)
          irq_fail($sformatf("STATUS bit %0d read %0d at edge %0d, the model has %s (%s)", CAUSE_BIT[cause], seen,
                             ack_edge, level_text(later), irq_model.status[cause].text()));
        else if (prior == LEVEL_OPEN && later == LEVEL_OPEN && irq_model.status[cause].settled_from(ack_edge - 1))
          void'(irq_model.status[cause].learn(ack_edge, seen));
      end
    end
    if (address == ADDR_IRQ_ENABLE) begin
      for (int position = 0; position < 32; position++) begin
        later = LEVEL_LOW;
        for (int cause = 0; cause < CAUSES; cause++)
          if (CAUSE_BIT[cause] == position)
            later = irq_model.enable[cause].at(ack_edge);
        if (later != LEVEL_OPEN && level_of(data[position]) != later)
          irq_fail($sformatf("IRQ_ENABLE read %h at edge %0d, bit %0d should be %s", data, ack_edge, position,
                             level_text(later)));
      end
    end
  endfunction

  // Refusal of a held STATUS write, from the first STATUS read after it
  // Bit 0 tells it when the write cleared bit 0 or bit 0 was clear before it, and bit 7 when the write cleared a set
  // bit 7. Otherwise it stays open.
  function automatic int resolve_from_read(bit [31:0] data);
    if (hold_access.data[STATUS_ERROR] || irq_model.status[CAUSE_ERROR].at(hold_edge - 1) == LEVEL_LOW)
      return level_of(data[STATUS_ERROR]);
    if (hold_access.data[STATUS_BIST_END] && irq_model.status[CAUSE_BIST_END].at(hold_edge - 1) == LEVEL_HIGH)
      return level_of(data[STATUS_BIST_END]);
    return LEVEL_OPEN;
  endfunction

  function automatic void finish_hold(int refused);
    apply_access(hold_access, hold_edge, refused);
    hold_resolution = refused;
    irq_hold = 1'b0;
  endfunction

  // Acknowledge seen after edge a
  function automatic void irq_acknowledge(longint a, bit [31:0] data);
    int refused;
    if (irq_hold) begin
      if (!irq_access.write && irq_access.address == ADDR_STATUS) begin
        finish_hold(resolve_from_read(data));
        note($sformatf("STATUS write acknowledged at edge %0d was %s", hold_edge,
                       choose(hold_resolution == LEVEL_HIGH, "refused",
                              choose(hold_resolution == LEVEL_LOW, "carried out", "not decided by its read"))));
      end else begin
        irq_fail($sformatf("bench error: access to %h before the STATUS read that decides the write at edge %0d",
                           irq_access.address, hold_edge));
        finish_hold(LEVEL_OPEN);
      end
    end
    refused = predicted_refusal(irq_access, a);
    if (refused == LEVEL_OPEN && irq_access.write && irq_access.address == ADDR_STATUS) begin
      irq_hold = 1'b1;
      hold_access = irq_access;
      hold_edge = a;
      return;
    end
    apply_access(irq_access, a, refused);
    if (!irq_access.write)
      check_read(irq_access.address, a, data);
  endfunction

  // Judge the samples up to edge limit
  function automatic void irq_judge(longint limit);
    longint k;
    int expected;
    if (!irq_started)
      return;
    if (irq_hold && limit > hold_edge)
      limit = hold_edge;
    while (irq_judged < limit) begin
      k = irq_judged + 1;
      irq_judged = k;
      if (!irq_sample.exists(k))
        continue;
      irq_model.fold(k - 1 - IRQ_FOLD_MARGIN);
      expected = irq_forced[k] ? LEVEL_LOW : irq_model.expected(k);
      if (expected == LEVEL_OPEN)
        irq_model.learn(k, irq_sample[k]);
      else if (level_of(irq_sample[k]) != expected)
        irq_fail($sformatf("cfg_irq after clk_cfg edge %0d is %b, the model gives %s;%s", k, irq_sample[k],
                           level_text(expected), irq_model.text(k - 1)));
    end
  endfunction

  // Configuration reset: the interrupt, its bits and enables clear at once
  always @(negedge rst_cfg_n) begin
    if (!irq_started) begin
      irq_started = 1'b1;
      irq_judged = cfg_edge - 1;
    end
    if (irq_hold)
      finish_hold(LEVEL_OPEN);

    // Mark what a clearing write cut by the reset may have done in the pixel domain
    if (irq_access.active && !irq_access.acknowledged && irq_access.write && irq_access.address == ADDR_STATUS)
      for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++)
        if (irq_access.data[CAUSE_BIT[cause]])
          irq_model.pixel_flag[cause].add_ordered(irq_access.request_ps, now_ps() + 200000, LEVEL_OPEN,
                                                  irq_access.request_ps, now_ps() + 200000);
    irq_access.active = 1'b0;
    irq_model.reset_config(cfg_edge, now_ps());
    cfg_view_suppressed = 1'b1;
    cfg_reset_fell = 1'b1;
    cfg_release_edge = 0;
  end

  always @(posedge rst_cfg_n) begin
    if (irq_started) begin
      cfg_release_edge = cfg_edge + 1;
      cfg_rise_ps = now_ps();
      idle_open();
    end
  end

  // Fourth edge after the release: bits 1 and 2 read the pixel flags again
  // A flag that changed from the release to this edge may or may not show yet, and later changes show as usual.
  function automatic void release_flags(longint fourth);
    longint fourth_ps;
    int value;
    dms_level flag;
    fourth_ps = cfg_edge_ps(fourth);
    for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
      flag = irq_model.pixel_flag[cause];
      value = flag.at(fourth_ps);
      if (flag.at(cfg_rise_ps - 2 * CFG_PERIOD_PS) != value)
        value = LEVEL_OPEN;
      irq_model.status[cause].set_at(fourth, value, fourth_ps);
      foreach (flag.changes[index])
        if (flag.changes[index].hi > fourth_ps)
          irq_model.status[cause].add_ordered((cfg_edge_after(flag.changes[index].lo) + 1 > fourth + 1)
                                              ? cfg_edge_after(flag.changes[index].lo) + 1 : fourth + 1,
                                              cfg_edge_after(flag.changes[index].hi) + 2, flag.changes[index].value,
                                              flag.changes[index].order_lo, flag.changes[index].order_hi);
    end
    cfg_view_suppressed = 1'b0;
  endfunction

  // Fifth edge after the release: bist_end is set again if BIST.done is 1
  function automatic void release_bist_end(longint fifth);
    longint fifth_ps;
    int value;
    dms_level done;
    fifth_ps = cfg_edge_ps(fifth);
    done = irq_model.pixel_flag[CAUSE_BIST_END];
    value = done.at(fifth_ps);
    if (done.at(cfg_rise_ps - 2 * CFG_PERIOD_PS) != value)
      value = LEVEL_OPEN;
    if (value != LEVEL_LOW)
      irq_model.status[CAUSE_BIST_END].set_at(fifth, value, fifth);
    foreach (done.changes[index])
      if (done.changes[index].hi > fifth_ps && done.changes[index].value != LEVEL_LOW)
        post_bist_end(done.changes[index].lo, done.changes[index].hi, done.changes[index].value);
  endfunction

  // Pixel reset edges
  always @(negedge rst_pix_n) begin
    idle_open();
    pix_reset_known = 1'b1;
    pix_fall_ps = now_ps();
    pix_t3_ps = -1;
    pix_rise_ps = -1;
    pix_tr3_ps = -1;
  end

  always @(posedge rst_pix_n) begin
    if (pix_reset_known)
      pix_rise_ps = now_ps();
  end

  always @(posedge clk_pix) begin
    if (rst_pix_n === 1'b0) begin
      irq_pix_low_edges++;
      irq_pix_high_edges = 0;
      if (irq_pix_low_edges == 3) begin
        pix_t3_ps = now_ps();
        if (irq_started)
          pixel_reset_acts(pix_t3_ps);
      end
    end else begin
      if (irq_pix_low_edges > 0)
        irq_pix_high_edges = 0;
      irq_pix_low_edges = 0;
      if (pix_reset_known && pix_rise_ps >= 0 && irq_pix_high_edges < 3) begin
        irq_pix_high_edges++;
        if (irq_pix_high_edges == 3)
          pix_tr3_ps = now_ps();
      end
    end
  end

  // Sample, acknowledge and judge at each clk_cfg edge
  // The values sampled here are those after the previous edge.
  always @(posedge clk_cfg) begin
    longint edge_index;
    bit held;
    cfg_edge++;
    edge_index = cfg_edge;
    if (now_ps() != cfg_edge_ps(edge_index))
      irq_fail($sformatf("bench error: clk_cfg edge %0d at %0d ps, expected %0d ps", edge_index, now_ps(),
                         cfg_edge_ps(edge_index)));
    if (irq_started) begin
      if ($isunknown(cfg_irq) && !(cfg_reset_fell || rst_cfg_n !== 1'b1))
        irq_fail($sformatf("cfg_irq is %b after clk_cfg edge %0d", cfg_irq, edge_index - 1));
      irq_sample[edge_index - 1] = (cfg_irq === 1'b1);
      irq_forced[edge_index - 1] = cfg_reset_fell || rst_cfg_n !== 1'b1;
      if (cfg_ack === 1'b1 && irq_access.active && !irq_access.acknowledged) begin
        irq_access.acknowledged = 1'b1;
        irq_acknowledge(edge_index - 1, cfg_rdata);
      end
    end
    cfg_reset_fell = 1'b0;

    // Pixel flags show again from the fourth edge after a release, bist_end from the fifth
    if (cfg_release_edge > 0 && edge_index == cfg_release_edge + 3)
      release_flags(edge_index);
    if (cfg_release_edge > 0 && edge_index == cfg_release_edge + 4) begin
      release_bist_end(edge_index);
      cfg_release_edge = 0;
    end

    // Take a new request
    // A request is taken from the third edge after rst_cfg_n rises.
    held = rst_cfg_n !== 1'b1 || (cfg_release_edge > 0 && edge_index < cfg_release_edge + 2);
    if (cfg_req !== 1'b1) begin
      irq_access.active = 1'b0;
    end else if (!irq_access.active && !held) begin
      irq_access.active = 1'b1;
      irq_access.acknowledged = 1'b0;
      irq_access.write = cfg_we;
      irq_access.address = cfg_addr;
      irq_access.data = cfg_wdata;
      irq_access.hint = next_hint;
      irq_access.hint_forced = next_hint_forced;
      irq_access.request_ps = now_ps() - CFG_PERIOD_PS / 2;
      irq_access.take_edge = edge_index;
      next_hint = LEVEL_OPEN;
      next_hint_forced = 1'b0;
    end
    if (irq_hold && edge_index - hold_edge > HOLD_EDGES_MAX) begin
      irq_fail($sformatf("bench error: no STATUS read decided the write acknowledged at edge %0d", hold_edge));
      finish_hold(LEVEL_OPEN);
    end
    irq_judge(edge_index - 1 - IRQ_JUDGE_DELAY);
  end

  // Judge what is left at the end of a run
  function automatic void irq_finish();
    if (irq_hold)
      irq_fail($sformatf("bench error: no STATUS read decided the write acknowledged at edge %0d", hold_edge));
    irq_judge(cfg_edge - 1);
    note($sformatf("cfg_irq compared after %0d clk_cfg edges, %0d mismatches", irq_judged, irq_failures));
  endfunction

  // Test sequences
  // The timed steps live in one class, since methods are compiled once while module tasks are copied into
  // every caller.
  class bench_sequencer;

    // Clock phase of the last BIST meet trial and the first offset at which a start of frame met the running BIST
    longint meet_round_ps;
    int meet_first_drop;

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
        hint_given = 1'b0;
        return;
      end

      // Tell the interrupt monitor what the register model predicts
      if (!hint_given) begin
        next_hint = level_of(regs.refused(write, address, data, pixel_state));
        next_hint_forced = 1'b0;
      end
      hint_given = 1'b0;
      host_request_edge = cfg_edge + 1;

      // Open a window for the idle bit before an APPLY or a BIST start can reach the pixel domain
      if (write && (address == ADDR_APPLY || (address == ADDR_BIST && data[0])))
        idle_open();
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
          host_ack_edge = cfg_edge;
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
      int bist_end;
      int idle;

      // Take bist_end and idle from the interrupt model, which knows when a BIST run has ended and where the
      // idle bit is known
      bist_end = irq_model.status[CAUSE_BIST_END].at(cfg_edge);
      if (mask[STATUS_BIST_END] && bist_end == LEVEL_OPEN)
        mask[STATUS_BIST_END] = 1'b0;
      else if (mask[STATUS_BIST_END])
        value[STATUS_BIST_END] = bist_end == LEVEL_HIGH;
      idle = irq_model.status[CAUSE_IDLE].at(cfg_edge);
      if (mask[STATUS_IDLE] && (idle == LEVEL_OPEN || !irq_model.status[CAUSE_IDLE].settled_from(cfg_edge)))
        mask[STATUS_IDLE] = 1'b0;
      else if (mask[STATUS_IDLE])
        value[STATUS_IDLE] = idle == LEVEL_HIGH;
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
      bit starts;
      @(negedge clk_pix);
      start = pix_cycle;
      foreach (plan.owner[index]) begin
        plan.owner[index].start_cycle = start;
        plan.owner[index].start_ps = now_ps();
      end

      // Open a window for the idle bit, and post the frame ends that the plan says set it
      // Slot k is taken at the clk_pix edge k clocks after the first one, half a period from now.
      starts = 1'b0;
      foreach (plan.slot[index])
        if (plan.slot[index].valid && plan.slot[index].user)
          starts = 1'b1;
      if (starts) begin
        idle_active++;
        idle_open();
      end
      plan.idle_first.delete();
      foreach (plan.idle_slot[index]) begin
        longint lo;
        longint hi;
        lo = idle_set_edge(now_ps() + pix_half_ps
                           + longint'(plan.idle_slot[index] + plan.idle_after_lo[index]) * pix_period_ps(), 1'b0);
        hi = idle_set_edge(now_ps() + pix_half_ps
                           + longint'(plan.idle_slot[index] + plan.idle_after_hi[index]) * pix_period_ps(), 1'b1);
        irq_model.idle_set(lo, hi, plan.idle_level[index]);
        plan.idle_first.push_back(lo - 2);
      end
      for (int index = 0; index < plan.size(); index++) begin
        if (index > 0)
          @(negedge clk_pix);
        drive_slot(plan.slot[index]);
        foreach (plan.flag_slot[flag_index])
          if (plan.flag_slot[flag_index] == index)
            post_pixel_flag(plan.flag_cause[flag_index], pix_edge_from(now_ps()),
                            pix_edge_from(now_ps()) + FLAG_CLOCKS_MAX * pix_period_ps());
      end
      @(negedge clk_pix);
      drive_slot('0);
      if (starts)
        idle_active--;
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

    // Expected output of a frame, queued only once the frames before it are settled
    function automatic frame_record unqueued_frame(string name, dms_frame frame, dms_map map);
      frame_record record;
      frame.tag(map);
      frame.compute_output();
      record = new(name, frame);
      return record;
    endfunction

    function automatic bit record_queued(frame_record record);
      foreach (records[index])
        if (records[index] == record)
          return 1'b1;
      return 1'b0;
    endfunction

    // Wait for every output beat of a frame, or take its record out after a number of clocks
    // A frame that the block refuses would otherwise leave its record to take the next frame's beats.
    task automatic wait_record(frame_record record, int limit_clocks, output bit complete);
      int clocks;
      clocks = 0;
      while (record_queued(record) && clocks < limit_clocks) begin
        @(negedge clk_pix);
        clocks++;
      end
      complete = !record_queued(record);
      for (int index = 0; index < records.size(); index++)
        if (records[index] == record) begin
          records.delete(index);
          break;
        end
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
      idle_bist_running = 1'b0;
    endfunction

    // Power-up sequence
    task automatic start_up();
      note($sformatf("test %s, seed %0d, clk_pix %0.3f ns, clk_cfg phase %0.3f ns", test_name, seed, pix_period_ns,
                     cfg_phase_ns));

      // Check the level's defines against the specification's formulas
      note($sformatf("level %s: LINE_WORDS %0d, widths to %0d, last line to %0d, WIDTH[%0d:0], LAST_LINE[%0d:0], %s",
                     LEVEL_TOP, LINE_WORDS, MAX_WIDTH, MAX_LAST_LINE, WIDTH_BITS - 1, LAST_LINE_BITS - 1,
                     $sformatf("reset %0d x %0d, ID %h, BIST %0d clocks", WIDTH_RESET, LAST_LINE_RESET + 1, ID_VALUE,
                               BIST_CLOCKS)));
      if (level_faults() != "")
        fail($sformatf("the level's defines disagree with the specification:%s", level_faults()));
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
      check(!regs.width_valid(8) && !regs.width_valid(4104) && !regs.width_valid(1001), "invalid widths");
      check(regs.width_valid(MAX_WIDTH) && !regs.width_valid(MAX_WIDTH + 8) && !regs.width_valid(MAX_WIDTH + 1),
            "largest width");
      check(regs.width_valid(2056) == (MAX_WIDTH >= 4096) && regs.width_valid(4088) == (MAX_WIDTH >= 4096),
            "widths 2,056 and 4,088 on this level");
      check(regs.refused(1'b0, 12'h1FF, '0, '{in_reset: 1'b0, idle: 1'b1, bist_running: 1'b0, swap_pending: 1'b1}),
            "map access while a swap is pending");
      check(!regs.refused(1'b1, 12'h2FF, '1, '{in_reset: 1'b1, idle: 1'b0, bist_running: 1'b1, swap_pending: 1'b1}),
            "unmapped write never refused");

      // Check the interrupt model on hand-worked cases
      note("model: interrupt levels");
      begin
        dms_level level;
        dms_irq_model model;

        // A range, and what samples teach about it
        level = new(LEVEL_LOW);
        level.add(10, 12, LEVEL_HIGH, 10, 12);
        check(level.at(9) == LEVEL_LOW && level.at(10) == LEVEL_OPEN && level.at(12) == LEVEL_HIGH, "level range");
        void'(level.learn(10, LEVEL_LOW));
        check(level.at(10) == LEVEL_LOW && level.at(11) == LEVEL_OPEN, "a sample before the change opens it later");
        void'(level.learn(11, LEVEL_HIGH));
        check(level.at(11) == LEVEL_HIGH, "a sample after the change closes it");

        // A clear before a set, in its step, and after it
        level = new(LEVEL_HIGH, 1'b1);
        level.add(20, 20, LEVEL_HIGH, 20, 20);
        level.add_ordered(18, 18, LEVEL_LOW, 18, 18);
        check(level.at(17) == LEVEL_HIGH && level.at(18) == LEVEL_LOW && level.at(20) == LEVEL_HIGH,
              "clear sorted in before a later set");
        level.add_ordered(20, 20, LEVEL_LOW, 20, 20);
        check(level.at(20) == LEVEL_HIGH, "a set wins over a clear in its own step");
        level.add_ordered(22, 22, LEVEL_LOW, 22, 22);
        check(level.at(21) == LEVEL_HIGH && level.at(22) == LEVEL_LOW, "clear after a set");

        // A set and a clear of unknown order leave the value open until a sample decides it
        level = new(LEVEL_LOW);
        level.add_ordered(5, 7, LEVEL_HIGH, 100, 200);
        level.add_ordered(6, 7, LEVEL_LOW, 150, 250);
        check(level.at(4) == LEVEL_LOW && level.at(8) == LEVEL_OPEN, "set and clear that meet");
        void'(level.learn(9, LEVEL_HIGH));
        check(level.at(9) == LEVEL_HIGH && level.at(30) == LEVEL_HIGH, "open value decided by a sample");

        // Interrupt from a refused access, its enable and its clear
        model = new();
        model.reset_config(0, 0);
        check(model.expected(1) == LEVEL_LOW, "interrupt after a configuration reset");
        model.access_done(10, 1'b1, ADDR_WIDTH, 32'd12, LEVEL_HIGH, 0, 0);
        check(model.expected(11) == LEVEL_LOW, "error without its enable");
        model.access_done(20, 1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, LEVEL_LOW, 0, 0);
        check(model.expected(20) == LEVEL_LOW && model.expected(21) == LEVEL_HIGH, "enable one cycle after its write");
        model.access_done(30, 1'b1, ADDR_STATUS, 32'h1, LEVEL_LOW, 0, 0);
        check(model.expected(30) == LEVEL_HIGH && model.expected(31) == LEVEL_LOW, "clear of bit 0");
        model.access_done(40, 1'b1, ADDR_STATUS, 32'h3, LEVEL_HIGH, 0, 0);
        check(model.expected(41) == LEVEL_HIGH && model.status[CAUSE_STREAM_ERROR].at(50) == LEVEL_LOW,
              "a refused clear sets the error bit and clears nothing");

        // A clear of bit 1 lets cfg_irq fall at the acknowledge or one cycle before
        model.access_done(50, 1'b1, ADDR_STATUS, 32'h1, LEVEL_LOW, 0, 0);
        model.status[CAUSE_STREAM_ERROR].add_ordered(52, 53, LEVEL_HIGH, 1000, 2000);
        model.access_done(70, 1'b1, ADDR_STATUS, 32'h2, LEVEL_LOW, 5000, 6000);
        check(model.expected(53) == LEVEL_OPEN && model.expected(54) == LEVEL_HIGH && model.expected(68) == LEVEL_HIGH
              && model.expected(69) == LEVEL_OPEN && model.expected(70) == LEVEL_LOW, "clear of bit 1");
        model.reset_config(80, 9000);
        check(model.expected(81) == LEVEL_LOW && model.enable[CAUSE_ERROR].at(81) == LEVEL_LOW,
              "configuration reset clears the enables");

        // The idle bit: set, enabled, cleared at the acknowledge, a set that meets its clear, and the reset
        model = new();
        model.reset_config(0, 0);
        model.idle_set(10, 11);
        check(model.status[CAUSE_IDLE].at(9) == LEVEL_LOW && model.status[CAUSE_IDLE].at(10) == LEVEL_OPEN
              && model.expected(13) == LEVEL_LOW, "idle set without its enable");
        model.access_done(20, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_0100, LEVEL_LOW, 0, 0);
        check(model.expected(20) == LEVEL_LOW && model.expected(21) == LEVEL_HIGH, "idle enabled");
        model.access_done(30, 1'b1, ADDR_STATUS, 32'h0000_0087, LEVEL_LOW, 0, 0);
        check(model.expected(31) == LEVEL_HIGH, "a clear of bits 0 to 7 keeps idle");
        model.access_done(40, 1'b1, ADDR_STATUS, 32'h0000_0100, LEVEL_LOW, 0, 0);
        check(model.expected(40) == LEVEL_HIGH && model.expected(41) == LEVEL_LOW, "clear of bit 8");
        model.idle_set(50, 50);
        model.access_done(50, 1'b1, ADDR_STATUS, 32'h0000_0100, LEVEL_LOW, 0, 0);
        check(model.status[CAUSE_IDLE].at(50) == LEVEL_HIGH && model.expected(51) == LEVEL_HIGH,
              "an idle set wins over a clear in its own cycle");
        model.access_done(60, 1'b1, ADDR_STATUS, 32'h0000_0102, LEVEL_HIGH, 0, 0);
        check(model.status[CAUSE_IDLE].at(61) == LEVEL_HIGH, "a refused clear keeps idle");
        model.access_done(70, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_0087, LEVEL_LOW, 0, 0);
        check(model.enable[CAUSE_IDLE].at(70) == LEVEL_LOW && model.enable[CAUSE_ERROR].at(70) == LEVEL_HIGH,
              "IRQ_ENABLE write without bit 8");
        model.idle_set(85, 100);
        model.reset_config(90, 0);
        check(model.status[CAUSE_IDLE].at(90) == LEVEL_LOW && model.status[CAUSE_IDLE].at(120) == LEVEL_LOW
              && model.enable[CAUSE_IDLE].at(90) == LEVEL_LOW, "configuration reset clears idle and its enable");

        // The blanking figures of the specification, for the widest and the narrowest line
        check(minimum_vertical_blank(2048) == 4112 && idle_after_last_beat(2048) == 4117
              && idle_quiet_blanking(2048) == 4116 && idle_report_blanking(2048) == 4119,
              "idle figures for a width of 2,048");
        check(minimum_vertical_blank(16) == 48 && idle_quiet_blanking(16) == 52 && idle_report_blanking(16) == 55,
              "idle figures for a width of 16");
        check(minimum_vertical_blank(4096) == 8208 && idle_quiet_blanking(4096) == 8212
              && idle_report_blanking(4096) == 8215, "idle figures for a width of 4,096");
        check(minimum_vertical_blank(MAX_WIDTH) == 2 * MAX_WIDTH + 16
              && idle_report_blanking(MAX_WIDTH) == 2 * MAX_WIDTH + 23,
              $sformatf("blanking figures for the largest width, %0d", MAX_WIDTH));
      end

      // Check the block answers after reset
      expect_read(ADDR_ID, ID_VALUE, "ID after reset");
      idle_clocks(50);
      check(records.size() == 0 && output_beats == 0, "no output without input");
    endtask

    // Workload: full-rate random frames at the widest line
    task automatic test_workload();
      int lines;
      int frames;
      int frame_clocks;
      stream_plan plan;
      frame_record record;
      longint valid_before;
      int beats_before;
      real rate;
      realtime full_load_start;
      if (!$value$plusargs("lines=%d", lines))
        lines = 12;

      // Fit as many frames as the power run's cycle bound holds
      // A frame at the largest width takes its lines and four flush lines of width / 2 + 2 clocks each, and the
      // minimum vertical blanking's eight more. Start-up, the map load and the drain take under 5,000 clocks.
      frame_clocks = (lines + FLUSH_LINES) * (MAX_WIDTH / 2 + PADDING_BEATS) + 8;
      if (!$value$plusargs("frames=%d", frames))
        frames = (POWER_RUN_CYCLES - 5000) / frame_clocks;
      if (frames < 1)
        frames = 1;

      // Line n goes to line memory n mod 8, and line 8's window reads the eight lines above it, so nine lines
      // write and read every line memory inside the measured window.
      check(lines >= 9, $sformatf("a workload of %0d lines leaves a line memory unused", lines));
      load_map(sensor_map(8, 24, 6, 0), lines, MAX_WIDTH, lines - 1, 1'b0);
      note($sformatf("workload: %0d frames of %0d x %0d at full rate%s, about %0d clocks each", frames, MAX_WIDTH,
                     lines, choose(frames > 1, " at minimum vertical blanking", ""), frame_clocks));
      plan = new();
      for (int index = 0; index < frames; index++) begin
        record = expect_frame($sformatf("workload frame %0d", index), active_frame(TEXTURE_RANDOM), active_map());
        record.measure_latency = 1'b1;
        add_frame(plan, record, (index < frames - 1) ? minimum_vertical_blank(MAX_WIDTH) - 1 : 0);
      end
      valid_before = input_valid_cycles;
      beats_before = output_beats;
      full_load_start = $realtime;
      play(plan);
      wait_outputs(40000, "workload");
      rate = real'(2 * (output_beats - beats_before)) / real'(input_valid_cycles - valid_before) * 1000.0
             / pix_period_ns;
      $display("FIGURE mpixel_per_s %0.1f", rate);

      // Give the full-load window for power, from the first start of frame to the last output beat
      $display("FIGURE full_load_start_ns %0.3f", full_load_start);
      $display("FIGURE full_load_end_ns %0.3f", last_output_time);
      check(rate >= 236.0, "throughput below 236 Mpixel/s");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the workload");
    endtask

    // Binned: a beat every fourth clock
    task automatic test_binned();
      dms_map map;

      // Give the frame's twelve rows a cluster site, which a random map can miss
      map = sensor_map(12, 16, 6, 0);
      map.set_class(4 + random_range(0, 7), 2 * random_range(0, 15), 4'b0100);
      load_map(map, 12, 512, 11, 1'b1);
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
      configure(MAX_WIDTH, 2, 1'b0);
      good_frame($sformatf("%0d x 3", MAX_WIDTH), TEXTURE_MIXED, 200);
      configure(MAX_WIDTH, 0, 1'b0);
      good_frame($sformatf("%0d x 1", MAX_WIDTH), TEXTURE_RANDOM, 200);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the border frames");

      // Frame ends reported by the idle bit across the vertical blanking
      idle_blanking(16, 1, 1'b0, 1'b1);
      idle_blanking(64, 1, 1'b1, 1'b1);
      idle_blanking(MAX_WIDTH, 0, 1'b0, 1'b0);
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

    // Frame whose commit read meets an APPLY that takes back a pending swap
    // The APPLY leaves at a clk_cfg falling edge chosen from one half of the clk_pix phase, so its arrival in the
    // pixel domain moves by exactly one clock from one lead to the next within that half.
    task automatic apply_over_commit(int lead, bit late_half);
      stream_plan plan;
      frame_record record;
      dms_frame other;
      int old_bank;
      int last_slot;
      int fetch_slot;
      longint period;
      longint launch_ps;
      longint start_ps;
      longint phase;
      string name;
      old_bank = active_bank;
      period = pix_period_ps();
      name = $sformatf("APPLY %0d clocks ahead of the commit read, %s half", lead, choose(late_half, "late", "early"));
      plan = new();
      record = expect_frame(name, active_frame(TEXTURE_RANDOM), bank_map(old_bank, active_last_line + 1));
      other = make_frame(active_width, active_last_line, active_binned, TEXTURE_RANDOM);
      other.pixel = record.frame.pixel;
      other.tag(bank_map(1 - old_bank, active_last_line + 1));
      other.compute_output();
      check(beats_differ(record.expected, other.beats, 4), "bench error: row 0 does not tell the banks apart");
      add_frame(plan, record, 0);

      // Find the clock after the flush, where the pending swap starts its commit read
      last_slot = record.beat_slot[record.frame.beat_count() - 1];
      fetch_slot = last_slot + PADDING_BEATS + FLUSH_LINES * (active_width / 2 + PADDING_BEATS) + 1;

      // Pick the launch edge, then the frame start that puts the commit read lead clocks after it
      launch_ps = cfg_first_ps + CFG_PERIOD_PS / 2;
      while (launch_ps < now_ps() + longint'(fetch_slot + 20) * period)
        launch_ps += CFG_PERIOD_PS;
      forever begin
        phase = (launch_ps - pix_half_ps) % period;
        if (!late_half && phase >= period / 10 && phase < 4 * period / 10)
          break;
        if (late_half && phase >= 6 * period / 10 && phase < 9 * period / 10)
          break;
        launch_ps += CFG_PERIOD_PS;
      end
      start_ps = launch_ps - phase - pix_half_ps - longint'(fetch_slot + 2 - lead) * period;

      // Swap during the frame, then take it back around the commit read
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(1 - old_bank)});
      fork
        begin
          wait_until(real'(start_ps - 1000) / 1000.0);
          play(plan);
        end
        begin
          wait_until(real'(start_ps + 6 * period) / 1000.0);
          model_write(ADDR_APPLY, 32'd0);
          model_write(ADDR_MODE, {30'd0, active_binned, 1'(old_bank)});
          if (now_ps() > launch_ps - 2000)
            fail($sformatf("bench error: %s: the launch edge passed before the second APPLY", name));
          wait_until(real'(launch_ps - 2000) / 1000.0);
          model_write(ADDR_APPLY, 32'd0);
        end
      join
      wait_outputs(20000, name);
      applied_bank = old_bank;
      applied_width = active_width;
      applied_last_line = active_last_line;
      applied_binned = active_binned;
      wait_commit(name);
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

      // Sweep an APPLY that takes back a swap over the commit read after the flush
      // Whatever the arrival, the next frame must run on the kept bank from its first pixel, so each frame of the
      // sweep also checks the commit of the one before it.
      note("mapswap: APPLY back to the active bank swept over the commit read of a pending swap");
      load_map(sensor_map(6, 20, 6, 0), 12, 16, 11, 1'b0);
      spare = sensor_map(6, 20, 6, 4);
      spare.word[0] = bank_word[active_bank][0] ^ 32'h1111_1111;
      write_map_words(spare, 0, 48);
      for (int lead = 4; lead <= 24; lead++)
        for (int half = 0; half < 2; half++)
          apply_over_commit(lead, half[0]);
      good_frame("frame after the APPLY sweep", TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the APPLY sweep");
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
      note($sformatf("modechange: full resolution 48 wide to full resolution %0d wide", MAX_WIDTH));
      mode_change(48, 9, 1'b0, MAX_WIDTH, 2, 1'b0, 1'b0);
      note($sformatf("modechange: %0d wide to binned 64 wide at its minimum blanking of %0d clocks", MAX_WIDTH,
                     minimum_vertical_blank(MAX_WIDTH)));
      mode_change(MAX_WIDTH, 2, 1'b0, 64, 4, 1'b1, 1'b1);
      good_frame("binned frame after the changes", TEXTURE_MIXED, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the mode changes");
    endtask

    // Registers: reset values, masks, errors and ordering
    task automatic test_registers();
      bit [31:0] data;
      bit [11:0] unmapped [$];
      int valid_widths [$];
      int invalid_widths [$];
      int last_lines [$];
      dms_map map;
      stream_plan plan;
      frame_record record;

      last_lines = '{1535, 2047, 2048, 3071, 4095};

      // Check reset values
      note("registers: reset values");
      expect_read(ADDR_ID, ID_VALUE, "ID");
      reg_read(ADDR_ID, data);
      check(data[31:16] == 16'h444D && data[7:0] == 8'h03 && (data[15:8] == 8'h53) == (LINE_WORDS == 512),
            $sformatf("ID %h is not revision 0x03 of the level with %0d-word line memories", data, LINE_WORDS));
      expect_read(ADDR_MODE, 32'd0, "MODE reset");
      expect_read(ADDR_WIDTH, 32'(WIDTH_RESET), "WIDTH reset");
      expect_read(ADDR_LAST_LINE, 32'(LAST_LINE_RESET), "LAST_LINE reset");
      expect_read(ADDR_APPLY, 32'd0, "APPLY reads 0");
      expect_read(ADDR_BIST, 32'd0, "BIST reset");
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_IDLE, "STATUS after the first commit");
      expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");

      // The first commit after both resets set the idle bit once
      // Writes of 0 or of 1 to every other bit keep it, and only a 1 in bit 8 clears it.
      note("registers: STATUS.idle from the first commit, and its W1C");
      model_write(ADDR_STATUS, 32'h0000_0000);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_IDLE, "STATUS.idle after writing 0");
      model_write(ADDR_STATUS, ~(32'd1 << STATUS_IDLE));
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED | 1 << STATUS_IDLE, "STATUS.idle after writing 1 to the others");
      model_write(ADDR_STATUS, 32'd1 << STATUS_IDLE);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS.idle after W1C");
      idle_clocks(200);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS.idle stays clear while nothing happens");

      // Check unmapped addresses
      note("registers: unmapped addresses");
      unmapped = '{12'h00A, 12'h008, 12'h011, 12'h0F1, 12'h0F2, 12'h0F6, 12'h0FF, 12'h200, 12'h201, 12'h7FF, 12'h900,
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
      expect_read(ADDR_WIDTH, 32'(WIDTH_RESET), "WIDTH after unmapped writes");
      expect_read(ADDR_LAST_LINE, 32'(LAST_LINE_RESET), "LAST_LINE after unmapped writes");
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
      expect_read(ADDR_LAST_LINE, LAST_LINE_MASK, "LAST_LINE mask");
      check(LAST_LINE_MASK == MAX_LAST_LINE, "bench error: LAST_LINE's field does not end at the largest last line");
      model_write(ADDR_LAST_LINE, 32'h0001_2345);
      expect_read(ADDR_LAST_LINE, 32'h0001_2345 & LAST_LINE_MASK, "LAST_LINE field");

      // Take the last lines of both levels, which the smaller one folds into its field
      foreach (last_lines[index]) begin
        model_write(ADDR_LAST_LINE, 32'(last_lines[index]));
        expect_read(ADDR_LAST_LINE, 32'(last_lines[index]) & LAST_LINE_MASK,
                    $sformatf("LAST_LINE after writing %0d", last_lines[index]));
      end
      model_write(ADDR_LAST_LINE, 32'd0);
      expect_read(ADDR_LAST_LINE, 32'd0, "LAST_LINE zero");
      model_write(ADDR_ID, 32'h0);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      model_write(ADDR_BIST, 32'h0000_0006);
      expect_read(ADDR_BIST, 32'd0, "BIST write without the start bit");

      // Check the interrupt enables with no cause pending, so cfg_irq stays low
      model_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_read(ADDR_IRQ_ENABLE, IRQ_ENABLE_MASK, "IRQ_ENABLE mask");
      model_write(ADDR_IRQ_ENABLE, ~IRQ_ENABLE_MASK);
      expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE unused bits");
      model_write(ADDR_IRQ_ENABLE, 32'd1 << STATUS_IDLE);
      expect_read(ADDR_IRQ_ENABLE, 32'd1 << STATUS_IDLE, "IRQ_ENABLE idle bit");
      check(cfg_irq === 1'b0, "cfg_irq high with idle enabled and clear");
      model_write(ADDR_IRQ_ENABLE, 32'h0000_0081);
      expect_read(ADDR_IRQ_ENABLE, 32'h0000_0081, "IRQ_ENABLE read-back");
      model_write(ADDR_STATUS, 32'h0000_0080);
      expect_read(ADDR_STATUS, 1 << STATUS_CONFIGURED, "STATUS after clearing a clear bist_end");
      model_write(ADDR_IRQ_ENABLE, 32'd0);
      expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE cleared");
      check(cfg_irq === 1'b0, "cfg_irq high with no cause pending");
      check_error("field writes");

      // Walk valid widths
      // Widths from 2,056 to 4,096 exist only on a level with 4,096-pixel lines.
      valid_widths = '{16, 24, 1000, 2040, 2048, 64};
      invalid_widths = '{0, 8, 12, 17, 100, 2049, 4095, 4104, 8192};
      if (MAX_WIDTH >= 4096) begin
        valid_widths = '{16, 24, 1000, 2040, 2048, 2056, 4088, 4096, 64};
      end else begin
        invalid_widths.push_back(2056);
        invalid_widths.push_back(4088);
      end
      note($sformatf("registers: widths to %0d accepted", MAX_WIDTH));
      foreach (valid_widths[index]) begin
        model_write(ADDR_WIDTH, 32'(valid_widths[index]));
        expect_read(ADDR_WIDTH, 32'(valid_widths[index]), "WIDTH read-back");
      end
      check_error("valid widths");

      // Walk invalid widths, each sticky until cleared
      note("registers: invalid widths and STATUS.error");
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

      // Take bit 12 of WIDTH
      // It is the width's top bit where lines reach 4,096 pixels, and lies outside the field where they reach
      // 2,048, so 4,160 is refused on one level and taken as 64 on the other, and 4,096 the other way round.
      note("registers: bit 12 of WIDTH");
      model_write(ADDR_WIDTH, 32'd1000);
      model_write(ADDR_WIDTH, 32'h1000 | 32'd64);
      check(regs.error == (MAX_WIDTH >= 4096), "bench error: the model judges a width of 4,160 wrongly");
      expect_read(ADDR_WIDTH, (MAX_WIDTH >= 4096) ? 32'd1000 : 32'd64, "WIDTH after writing 4,160");
      check_error("WIDTH of 4,160");
      model_write(ADDR_WIDTH, 32'h1000);
      check(regs.error == (MAX_WIDTH < 4096), "bench error: the model judges a width of 4,096 wrongly");
      expect_read(ADDR_WIDTH, (MAX_WIDTH >= 4096) ? 32'h1000 : 32'd64, "WIDTH after writing 4,096");
      check_error("WIDTH of 4,096");
      model_write(ADDR_WIDTH, 32'h2000 | 32'd1000);
      check(!regs.error, "bench error: the model refuses bit 13 with a width of 1,000");
      expect_read(ADDR_WIDTH, 32'd1000, "WIDTH after writing bit 13 with 1,000");
      check_error("WIDTH with bit 13");
      model_write(ADDR_WIDTH, 32'd64);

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
      plan.flag(record.beat_slot[5 * 8 + 3], CAUSE_STREAM_ERROR);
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
      expect_read(ADDR_WIDTH, 32'(WIDTH_RESET), "WIDTH after a configuration reset");
      expect_read(ADDR_LAST_LINE, 32'(LAST_LINE_RESET), "LAST_LINE after a configuration reset");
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
      expect_read(ADDR_WIDTH, 32'(WIDTH_RESET), "WIDTH after both resets");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after both resets");
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      good_frame("first frame after both resets", TEXTURE_RANDOM, 60);
    endtask

    // Frame on the reset values, which the block must stream with no register write
    // The reset values give the level's own sensor frame, 4 * LINE_WORDS pixels wide. Its first six lines complete
    // output rows 0 and 1, which are checked, and a pixel reset then ends the frame, because its whole height
    // would take millions of clocks.
    task automatic reset_value_frame(string after);
      stream_plan plan;
      frame_record record;
      dms_frame frame;
      check(active_width == WIDTH_RESET && active_last_line == LAST_LINE_RESET && !active_binned && active_bank == 0,
            "bench error: the pixel domain is not on the reset values");
      frame = make_frame(WIDTH_RESET, RESET_FRAME_LINES - 1, 1'b0, TEXTURE_RANDOM);
      record = expect_frame($sformatf("%0d x %0d frame after %s", WIDTH_RESET, LAST_LINE_RESET + 1, after), frame,
                            bank_map(0, RESET_FRAME_LINES));
      record.min_count = (RESET_FRAME_LINES - 4) * (WIDTH_RESET / 2);
      record.max_count = record.min_count;
      record.measure_latency = 1'b1;
      plan = new();
      add_lines(plan, record, frame, 0, RESET_FRAME_LINES - 1, 1, PADDING_BEATS);
      note($sformatf("resets: %0d lines of a %0d x %0d frame after %s, with no register write", RESET_FRAME_LINES,
                     WIDTH_RESET, LAST_LINE_RESET + 1, after));
      play(plan);
      idle_clocks(PADDING_BEATS + PIPELINE_CLOCKS + 20);
      check(record.count == record.min_count, $sformatf("%s: %0d output beats, expected rows 0 and 1, %0d beats",
                                                        record.name, record.count, record.min_count));
      expect_status(STATUS_MASK & ~(32'd1 << STATUS_IDLE), 1 << STATUS_CONFIGURED | 1 << STATUS_BUSY,
                    $sformatf("frame in progress after %s", after));

      // End the frame with a pixel reset, after which the configuration half sends the reset values again
      reset_pixel(RESET_MINIMUM_NS);
      close_record(record, 20);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after the pixel reset that ends the frame");
    endtask

    // Each reset alone and both together, each followed by a frame on the reset values
    task automatic reset_value_frames();
      dms_map map;

      // Give both banks the same known map, since both resets make bank 0 active
      map = sensor_map(6, 16, 4, 0);
      load_map(map, RESET_FRAME_LINES, 32, 5, 1'b0);
      write_map_words(map, 0, 4 * RESET_FRAME_LINES);

      // Reset both domains
      reset_both(RESET_MINIMUM_NS);
      forget_settings();
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after both resets");
      reset_value_frame("both resets");

      // The frame before ended with a pixel reset alone
      reset_value_frame("a pixel reset alone");

      // Reset the configuration domain alone, which keeps the pixel domain's settings
      reset_config(RESET_MINIMUM_NS);
      regs.reset();
      repeat (4) @(negedge clk_cfg);
      reset_value_frame("a configuration reset alone");
    endtask

    // Raise one request at once and hold it until its acknowledge
    task automatic raise_request(bit write, bit [11:0] address, bit [31:0] data);
      cfg_req = 1'b1;
      -> input_update;
      cfg_we = write;
      -> input_update;
      cfg_addr = address;
      -> input_update;
      cfg_wdata = data;
      -> input_update;
    endtask

    // The longest wait for cfg_ack after cfg_req rises, and the lag of a pixel-domain level in STATUS
    localparam int ACK_BOUND_CYCLES = 25;
    localparam int STATUS_LAG_CYCLES = 3;

    // Name of edge 3 to 7 after a release
    function automatic string edge_name(int index);
      case (index)
        3: return "third";
        4: return "fourth";
        5: return "fifth";
        6: return "sixth";
        7: return "seventh";
        default: return $sformatf("%0dth", index);
      endcase
    endfunction

    // One access held through a configuration reset alone, taken at the third, fourth or fifth edge after it
    // rst_cfg_n is held low for the minimum length while rst_pix_n stays high. With later 0 a request raised during
    // the reset is taken at the third clk_cfg edge after the release; with later 1 or 2 one raised after the
    // release is taken at the fourth or the fifth. The monitor leaves the refusal open and the caller judges it,
    // since the pixel domain was never in reset. The acknowledge must come within 25 clk_cfg cycles of the edge
    // that takes the request, since a request still high at the third edge is taken as a new request there.
    task automatic config_reset_access(bit write, bit [11:0] address, bit [31:0] data, int later,
                                       output bit [31:0] read_data, output bit acknowledged);
      longint first_edge;
      longint take_edge;
      host_active = 1'b1;
      give_refusal(LEVEL_OPEN, 1'b1);
      fork
        reset_config(RESET_MINIMUM_NS);
        begin
          if (later == 0) begin
            cfg_cycles(3);
            raise_request(write, address, data);
          end
        end
      join
      first_edge = cfg_edge + 1;
      if (later > 0) begin
        while (cfg_edge < first_edge + 1 + later)
          @(negedge clk_cfg);
        raise_request(write, address, data);
      end
      take_edge = first_edge + 2 + later;

      // Wait for the acknowledge, then drop the request
      acknowledged = 1'b0;
      read_data = '0;
      for (int cycle = 0; cycle < 100 && !acknowledged; cycle++) begin
        @(negedge clk_cfg);
        if (cfg_ack === 1'b1) begin
          acknowledged = 1'b1;
          read_data = cfg_rdata;
          host_ack_edge = cfg_edge;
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
      host_active = 1'b0;
      hint_given = 1'b0;
      regs.reset();
      check(irq_access.take_edge == take_edge,
            $sformatf("bench error: held request taken at edge %0d, aimed at %0d", irq_access.take_edge, take_edge));
      check(acknowledged, $sformatf("%s of %h held through a configuration reset not acknowledged",
                                    choose(write, "write", "read"), address));
      if (acknowledged)
        check(host_ack_edge - take_edge + 1 <= ACK_BOUND_CYCLES,
              $sformatf("%s of %h taken at the %s edge after rst_cfg_n rises acknowledged %0d clk_cfg cycles after %s",
                        choose(write, "write", "read"), address, edge_name(3 + later), host_ack_edge - take_edge + 1,
                        $sformatf("its request, %0d allowed", ACK_BOUND_CYCLES)));
      note($sformatf("resets: %s of %h taken at the %s edge after rst_cfg_n rises, %s at edge %0d, %s %h",
                     choose(write, "write", "read"), address, edge_name(3 + later), "acknowledged",
                     host_ack_edge - first_edge + 1, choose(write, "data", "read"), write ? data : read_data));
    endtask

    // Read STATUS after a held access: no error, and give the rest to the caller
    // The configuration reset cleared MODE, WIDTH and LAST_LINE, which are written back to the active settings.
    task automatic judge_held_access(string what, output bit [31:0] status);
      reg_read(ADDR_STATUS, status);
      check(status[STATUS_ERROR] === 1'b0, $sformatf("%s: STATUS %h, the access was refused with the error bit", what,
                                                      status));
      if (status[STATUS_ERROR]) begin
        regs.error = 1'b1;
        model_write(ADDR_STATUS, 32'h1);
      end
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
      model_write(ADDR_WIDTH, 32'(active_width));
      model_write(ADDR_LAST_LINE, 32'(active_last_line));
    endtask

    // Accesses that need the pixel domain, held through a configuration reset alone
    // Each is taken at the third edge after the release, and again at the fourth and at the fifth, and must be
    // carried out, since the pixel domain needs no set. The APPLY sends the reset values, bank 0 among them, so it
    // is seen by the bank that a MAP read reaches.
    task automatic held_through_config_reset();
      dms_map map;
      bit [31:0] data;
      bit [31:0] status;
      bit [31:0] value;
      bit acknowledged;
      string what;
      note("resets: accesses that need the pixel domain held through a configuration reset alone");
      map = sensor_map(6, 16, 4, 0);
      if (active_bank == 1)
        load_map(map, 6, 16, 5, 1'b0);
      for (int later = 0; later < 3; later++) begin

        // Put bank 1 in use, with word 200 told apart in the two banks
        if (active_bank == 0) begin
          reg_write(ADDR_MAP + 12'd200, 32'h5A5A_0001);
          bank_word[1][200] = 32'h5A5A_0001;
          bank_known[1][200] = 1'b1;
          load_map(map, 6, 16, 5, 1'b0);
        end
        reg_write(ADDR_MAP + 12'd200, 32'hA5A5_0000);
        bank_word[0][200] = 32'hA5A5_0000;
        bank_known[0][200] = 1'b1;
        what = edge_name(3 + later);

        // Read STATUS
        config_reset_access(1'b0, ADDR_STATUS, '0, later, data, acknowledged);
        check(data[STATUS_PIX_RESET] === 1'b0,
              $sformatf("STATUS read taken at the %s edge after rst_cfg_n rises: %h, pix_reset set, %s", what, data,
                        "but rst_pix_n stayed high"));
        judge_held_access($sformatf("STATUS read at the %s edge", what), status);

        // Read a word of the inactive bank
        config_reset_access(1'b0, ADDR_MAP + 12'd200, '0, later, data, acknowledged);
        judge_held_access($sformatf("MAP read at the %s edge", what), status);
        check(data == bank_word[0][200], $sformatf("MAP read at the %s edge after rst_cfg_n rises gave %h, expected %h",
                                                   what, data, bank_word[0][200]));

        // Write a word of the inactive bank
        value = random_word();
        config_reset_access(1'b1, ADDR_MAP + 12'd201, value, later, data, acknowledged);
        judge_held_access($sformatf("MAP write at the %s edge", what), status);
        reg_read(ADDR_MAP + 12'd201, data);
        check(data == value, $sformatf("MAP write of %h at the %s edge after rst_cfg_n rises: the word reads %h", value,
                                       what, data));
        bank_word[0][201] = data;
        bank_known[0][201] = 1'b1;

        // Clear a stream error
        cause_stream_error();
        cfg_cycles(4);
        config_reset_access(1'b1, ADDR_STATUS, 32'h2, later, data, acknowledged);
        cfg_cycles(4);
        judge_held_access($sformatf("STATUS clear of bit 1 at the %s edge", what), status);
        check(status[STATUS_STREAM_ERROR] === 1'b0,
              $sformatf("STATUS clear of bit 1 at the %s edge after rst_cfg_n rises: STATUS %h, stream_error kept",
                        what, status));
        if (status[STATUS_STREAM_ERROR])
          clear_causes(cause_mask(CAUSE_STREAM_ERROR));

        // APPLY the reset values, which swap to bank 0
        config_reset_access(1'b1, ADDR_APPLY, '0, later, data, acknowledged);
        cfg_cycles(12);
        wait_status(1 << STATUS_SWAP_PENDING | 1 << STATUS_BUSY | 1 << STATUS_CONFIGURED, 1 << STATUS_CONFIGURED, 50,
                    "commit of a held APPLY");
        judge_held_access($sformatf("APPLY at the %s edge", what), status);
        reg_read(ADDR_MAP + 12'd200, data);
        check(data == bank_word[1][200],
              $sformatf("APPLY at the %s edge after rst_cfg_n rises: inactive word 200 reads %h, expected %h %s", what,
                        data, bank_word[1][200], "from bank 1 once bank 0 is in use"));
        active_bank = (data == bank_word[1][200]) ? 0 : 1;

        // Return to the bench's settings on bank 1
        apply_settings(16, 5, 1'b0, 1);
        wait_commit("settings after a held APPLY");
        good_frame($sformatf("frame after the accesses held to the %s edge", what), TEXTURE_RANDOM, 60);
      end

      // Start the BIST, at the third edge, then at the fourth and at the fifth
      for (int later = 0; later < 3; later++) begin
        what = edge_name(3 + later);
        pixel_state.bist_running = 1'b1;
        idle_bist_running = 1'b1;
        pixel_state.idle = 1'b0;
        bist_started_ps = now_ps() + longint'(RESET_MINIMUM_NS * 1000.0);
        config_reset_access(1'b1, ADDR_BIST, 32'd1, later, data, acknowledged);
        cfg_cycles(4);
        reg_read(ADDR_BIST, data);
        judge_held_access($sformatf("BIST start at the %s edge", what), status);
        check(data[BIST_RUNNING] === 1'b1,
              $sformatf("BIST start at the %s edge after rst_cfg_n rises: BIST %h, not running", what, data));
        if (data[BIST_RUNNING]) begin
          bist_wait_end();
        end else begin
          pixel_state.bist_running = 1'b0;
          idle_bist_running = 1'b0;
          pixel_state.idle = 1'b1;
        end
      end
      clear_causes(32'h87);
      load_map(map, 6, 16, 5, 1'b0);
      good_frame("frame after the BIST starts held through a configuration reset", TEXTURE_RANDOM, 60);
    endtask

    // Accesses that meet the set sent after a pixel reset
    // Map word RELEASE_WORD holds RELEASE_BANK0 in bank 0 and RELEASE_BANK1 in bank 1. Bank 1 is active and
    // MODE.bank is 1, so the set that the configuration half sends after a pixel reset makes bank 1 active again,
    // and a MAP access that is carried out before or after that commit reaches bank 0.
    localparam int RELEASE_WORD = 9;
    localparam bit [31:0] RELEASE_BANK0 = 32'h1032_5476;
    localparam bit [31:0] RELEASE_BANK1 = 32'h8BA9_CFED;
    localparam int RELEASE_LAST_OFFSET = 7;

    function automatic string release_kind_name(int kind);
      case (kind)
        0: return "MAP read";
        1: return "APPLY";
        2: return "STATUS clear of bits 1 and 2";
        default: return "MAP write";
      endcase
    endfunction

    // Wait for the acknowledge of a request that the caller raised for a given edge, then drop the request
    // The acknowledge must come within 25 clk_cfg cycles of that edge's request.
    task automatic finish_raised(longint take_edge, string what, output bit [31:0] read_data, output longint ack_edge);
      ack_edge = 0;
      read_data = '0;
      for (int cycle = 0; cycle < 100 && ack_edge == 0; cycle++) begin
        @(negedge clk_cfg);
        if (cfg_ack === 1'b1) begin
          ack_edge = cfg_edge;
          read_data = cfg_rdata;
          host_ack_edge = cfg_edge;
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
      host_active = 1'b0;
      hint_given = 1'b0;
      check(irq_access.take_edge == take_edge,
            $sformatf("bench error: %s taken at edge %0d, aimed at %0d", what, irq_access.take_edge, take_edge));
      check(ack_edge != 0, $sformatf("%s not acknowledged", what));
      if (ack_edge != 0)
        check(ack_edge - take_edge + 1 <= ACK_BOUND_CYCLES,
              $sformatf("%s acknowledged %0d clk_cfg cycles after its request, %0d allowed", what,
                        ack_edge - take_edge + 1, ACK_BOUND_CYCLES));
    endtask

    // Put bank 1 in use, with the release word told apart in the two banks
    task automatic release_banks();
      if (active_bank == 1 && bank_word[1][RELEASE_WORD] == RELEASE_BANK1
          && bank_word[0][RELEASE_WORD] == RELEASE_BANK0)
        return;
      if (active_bank == 1) begin
        apply_settings(active_width, active_last_line, active_binned, 0);
        wait_commit("swap to bank 0");
      end
      reg_write(ADDR_MAP + 12'(RELEASE_WORD), RELEASE_BANK1);
      bank_word[1][RELEASE_WORD] = RELEASE_BANK1;
      bank_known[1][RELEASE_WORD] = 1'b1;
      apply_settings(active_width, active_last_line, active_binned, 1);
      wait_commit("swap to bank 1");
      reg_write(ADDR_MAP + 12'(RELEASE_WORD), RELEASE_BANK0);
      bank_word[0][RELEASE_WORD] = RELEASE_BANK0;
      bank_known[0][RELEASE_WORD] = 1'b1;
    endtask

    // One access that needs the pixel domain, taken at edge n + offset after a pixel reset alone
    // n is the first clk_cfg edge after rst_pix_n rises, phase_ps after the edge before it. The pixel domain leaves
    // its reset at its third clk_pix edge after the rise, t3, and a pixel-domain change reaches STATUS two to three
    // cycles after it happens, so STATUS.pix_reset reads 0 from the clk_cfg edge e in t3 + 2 to t3 + 3 periods at
    // the latest (the last edge up to t3 + 3 periods). It reads 1 up to edge n + 1 at least, and an access taken
    // there is refused. An access taken at e or before may meet the change and go either way. An APPLY or a STATUS
    // clear taken after e, once STATUS.pix_reset reads 0, must be carried out. A MAP access taken from edge n + 2 on
    // is refused or carried out on bank 0. A MAP write is read back from bank 0, and from bank 1 after a swap back
    // to bank 0.
    task automatic access_after_pixel_release(int kind, int offset, longint phase_ps, bit with_frame);
      bit write;
      bit [11:0] address;
      bit [31:0] data;
      bit [31:0] read_data;
      bit [31:0] status;
      bit [31:0] bank0;
      bit [31:0] bank1;
      longint start;
      longint rise_ps;
      longint first;
      longint take;
      longint ack;
      longint settled;
      longint change_first;
      longint change_last;
      bit refused;
      string what;

      // Start configured and idle on bank 1, with no error pending
      release_banks();
      expect_status(1 << STATUS_ERROR | 1 << STATUS_SWAP_PENDING | 1 << STATUS_PIX_RESET | 1 << STATUS_BUSY
                    | 1 << STATUS_CONFIGURED, 1 << STATUS_CONFIGURED, "STATUS before a pixel reset");
      write = kind != 0;
      case (kind)
        0: address = ADDR_MAP + 12'(RELEASE_WORD);
        1: address = ADDR_APPLY;
        2: address = ADDR_STATUS;
        default: address = ADDR_MAP + 12'(RELEASE_WORD);
      endcase
      data = (kind == 2) ? 32'h6 : 32'd0;
      if (kind == 3) begin
        data = random_word();
        while (data == 0 || data == RELEASE_BANK0 || data == RELEASE_BANK1 || data == bank_word[0][RELEASE_WORD])
          data = random_word();
      end
      what = $sformatf("%s taken at edge n + %0d after rst_pix_n rises %0.1f ns after a clk_cfg edge",
                       release_kind_name(kind), offset, real'(phase_ps) / 1000.0);

      // Reset the pixel domain alone and raise the request at the falling edge before its edge
      @(negedge clk_cfg);
      start = cfg_edge;
      rise_ps = cfg_edge_ps(start + 17) + phase_ps;
      first = start + 18;
      take = first + offset;
      host_active = 1'b1;
      give_refusal(LEVEL_OPEN, 1'b1);
      set_resets(1'b1, 1'b0, 1'b0);
      fork
        begin
          wait_until_ps(rise_ps);
          set_resets(1'b1, 1'b0, 1'b1);
          rise_ps = now_ps();
        end
        begin
          wait_until_ps(cfg_edge_ps(take) - CFG_PERIOD_PS / 2 + 1000);
          raise_request(write, address, data);
        end
      join
      check(cfg_edge_after(rise_ps) == first,
            $sformatf("bench error: rst_pix_n rose before edge %0d, aimed at %0d", cfg_edge_after(rise_ps), first));
      finish_raised(take, what, read_data, ack);

      // Tell the refusal from the error bit
      reg_read(ADDR_STATUS, status);
      refused = status[STATUS_ERROR];
      settled = cfg_edge_after(pix_tr3_ps + STATUS_LAG_CYCLES * CFG_PERIOD_PS - 1) + 1;
      change_first = cfg_edge_after(pix_tr3_ps + 2 * CFG_PERIOD_PS - 1);
      change_last = cfg_edge_after(pix_tr3_ps + STATUS_LAG_CYCLES * CFG_PERIOD_PS) - 1;
      check(pix_tr3_ps > rise_ps && change_first > first && change_last >= change_first,
            $sformatf("bench error: %s: STATUS.pix_reset changes at edges n + %0d to n + %0d", what,
                      change_first - first, change_last - first));
      if (offset <= 1)
        check(refused, $sformatf("%s, while STATUS.pix_reset reads 1: carried out, STATUS %h", what, status));
      if ((kind == 1 || kind == 2) && take >= settled)
        check(!refused, $sformatf("%s, %0d edges after STATUS.pix_reset reads 0: refused with the error bit", what,
                                  take - settled + 1));
      else if ((kind == 1 || kind == 2) && take > change_last)
        check(!refused, $sformatf("%s, after STATUS.pix_reset turns 0 at edge n + %0d (t3 %0.1f ns after edge n): %s",
                                  what, change_last - first, real'(pix_tr3_ps - cfg_edge_ps(first)) / 1000.0,
                                  "refused with the error bit"));
      if (!write && refused)
        check(read_data == 0, $sformatf("%s: refused with read data %h", what, read_data));
      regs.error = refused;
      if (refused)
        model_write(ADDR_STATUS, 32'h1);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET | 1 << STATUS_SWAP_PENDING | 1 << STATUS_BUSY,
                  1 << STATUS_CONFIGURED, 50, $sformatf("configured after a %s", what));
      active_bank = applied_bank;
      active_width = applied_width;
      active_last_line = applied_last_line;
      active_binned = applied_binned;

      // Check the bank that the access reached
      if (kind == 3) begin
        if (with_frame)
          good_frame($sformatf("frame on bank 1 after a MAP write taken at edge n + %0d", offset), TEXTURE_RANDOM,
                     60);
        reg_read(ADDR_MAP + 12'(RELEASE_WORD), bank0);
        check(bank0 == (refused ? bank_word[0][RELEASE_WORD] : data),
              $sformatf("%s, %s: bank 0 reads %h, expected %h", what, choose(refused, "refused", "carried out"), bank0,
                        refused ? bank_word[0][RELEASE_WORD] : data));
        apply_settings(active_width, active_last_line, active_binned, 0);
        wait_commit("swap back to bank 0");
        reg_read(ADDR_MAP + 12'(RELEASE_WORD), bank1);
        check(bank1 == bank_word[1][RELEASE_WORD],
              $sformatf("%s: after a swap back to bank 0, bank 1 reads %h, expected its word %h", what, bank1,
                        bank_word[1][RELEASE_WORD]));
        bank_word[0][RELEASE_WORD] = bank0;
        bank_word[1][RELEASE_WORD] = bank1;
      end else begin
        if (kind == 0 && !refused)
          check(read_data == bank_word[0][RELEASE_WORD],
                $sformatf("%s: carried out, read %h, expected bank 0's word %h (bank 1 holds %h)", what, read_data,
                          bank_word[0][RELEASE_WORD], bank_word[1][RELEASE_WORD]));
        reg_read(ADDR_MAP + 12'(RELEASE_WORD), bank0);
        check(bank0 == bank_word[0][RELEASE_WORD],
              $sformatf("%s: after the commit the inactive bank reads %h, expected bank 0's word %h", what, bank0,
                        bank_word[0][RELEASE_WORD]));
      end
      note($sformatf("resets: %s: %s, acknowledged %0d cycles after its request, %s n + %0d, t3 %0.1f ns after edge n",
                     what, choose(refused, "refused", "carried out"), ack - take + 1, "STATUS.pix_reset 0 by edge",
                     change_last - first, real'(pix_tr3_ps - cfg_edge_ps(first)) / 1000.0));
    endtask

    // Accesses that need the pixel domain, taken at each edge after rst_pix_n rises alone
    task automatic accesses_after_pixel_release();
      dms_map map;
      longint phase_ps;
      note("resets: accesses that need the pixel domain taken at each edge after rst_pix_n rises alone");
      map = sensor_map(6, 16, 4, 0);
      load_map(map, 6, 32, 5, 1'b0);
      write_map_words(map, 0, 4 * 6);
      for (int phase = 0; phase < 4; phase++) begin
        phase_ps = 1000 + phase * 5000 + random_range(0, 3000);
        for (int offset = 0; offset <= RELEASE_LAST_OFFSET; offset++)
          for (int kind = 0; kind < 4; kind++)
            access_after_pixel_release(kind, offset, phase_ps, phase == 0);
      end
      good_frame("frame after the accesses taken after a pixel reset", TEXTURE_RANDOM, 60);
    endtask

    task automatic test_resets();
      int transfer_cfg;
      int transfer_pix;
      bit [31:0] data;
      reset_value_frames();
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

      // Interrupt under each reset
      irq_resets();
      idle_resets();

      // Accesses held through a configuration reset alone
      held_through_config_reset();

      // Accesses that meet the set sent after a pixel reset alone
      accesses_after_pixel_release();
      reg_read(ADDR_ID, data);
      check(data == ID_VALUE, "ID at the end");
    endtask

    // Post a pixel-domain flag that one trial may or may not set, between two times
    // The first STATUS read after the range decides it.
    function automatic void post_pixel_open(int cause, longint lo_ps, longint hi_ps);
      if (!irq_started || pixel_domain_busy_with_reset())
        return;
      irq_model.pixel_flag[cause].add_ordered(lo_ps, hi_ps, LEVEL_OPEN, lo_ps, hi_ps);
      if (!cfg_view_suppressed)
        irq_model.status[cause].add_ordered(cfg_edge_after(lo_ps) + 1, cfg_edge_after(hi_ps) + 2, LEVEL_OPEN, lo_ps,
                                            hi_ps);
    endfunction

    // One trial of a two-beat frame start against a BIST start
    // The BIST start's request is driven at a given moment, and a start of frame comes a given number of clk_pix
    // clocks after it, followed in the next clock by a second start of frame with tlast high. A frame that starts
    // before the BIST is dropped by that second beat with a stream error, and the start may then be refused because
    // the pixel domain is busy. A start of frame during the BIST is dropped with bist_drop and the beat after it is
    // ignored. Exactly one of the two flags is set. Gives whether the BIST ran and the flags.
    task automatic bist_meet_trial(longint request_ps, int offset, output bit ran, output bit stream_error,
                                   output bit dropped);
      stream_plan plan;
      slot_t beat;
      bit [31:0] status;
      bit [31:0] bist;
      longint start_ps;
      longint play_ps;
      int start_slot;

      // Place the start of frame and the bad beat after it
      plan = new();
      plan.idle(4);
      start_slot = plan.size();
      beat.valid = 1'b1;
      beat.user = 1'b1;
      beat.last = 1'b0;
      beat.data = 24'(random_word());
      plan.slot.push_back(beat);
      beat.last = 1'b1;
      beat.data = 24'(random_word());
      plan.slot.push_back(beat);
      start_ps = ((request_ps + offset * pix_period_ps() + pix_period_ps() - 1) / pix_period_ps()) * pix_period_ps();
      play_ps = start_ps - start_slot * pix_period_ps();
      check(play_ps > now_ps() + 2000 && request_ps > now_ps() + 6000,
            "bench error: no time left before the aligned BIST trial");

      // Leave both flags, the refusal and the run open
      // Either flag may come from the start of frame's edge to a few edges after the bad beat.
      post_pixel_open(CAUSE_STREAM_ERROR, start_ps + pix_half_ps,
                      start_ps + pix_half_ps + (1 + FLAG_CLOCKS_MAX) * pix_period_ps());
      post_pixel_open(CAUSE_BIST_DROP, start_ps + pix_half_ps,
                      start_ps + pix_half_ps + (1 + FLAG_CLOCKS_MAX) * pix_period_ps());
      idle_bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      fork
        begin
          wait_until_ps(play_ps - 1000);
          play(plan);
        end
        begin
          wait_for_request_at(request_ps);
          give_refusal(LEVEL_OPEN, 1'b1);
          reg_write(ADDR_BIST, 32'd1);
          bist_started_ps = request_ps;
        end
      join

      // Read the outcome once the flags have crossed
      cfg_cycles(8);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_BIST, bist);
      ran = bist[BIST_RUNNING];
      stream_error = status[STATUS_STREAM_ERROR];
      dropped = status[STATUS_BIST_DROP];
      regs.error = status[STATUS_ERROR];
      check(!(stream_error && dropped),
            $sformatf("BIST start with a frame start %0d clocks after its request: %s", offset,
                      "stream_error and bist_drop both set, but a frame start during the BIST must be ignored"));
      check(stream_error || dropped,
            $sformatf("BIST start with a frame start %0d clocks after its request: neither flag set", offset));
      check(status[STATUS_ERROR] != ran,
            $sformatf("BIST start with a frame start %0d clocks after its request: STATUS.error %b, BIST.running %b",
                      offset, status[STATUS_ERROR], ran));
      check(!dropped || ran, $sformatf("bist_drop with no BIST running, frame start %0d clocks after the request",
                                       offset));

      // Let the run end, or wait out its length where the start was refused
      if (ran) begin
        pixel_state.bist_running = 1'b1;
        bist_wait_end();
      end else begin
        wait_until_ps(request_ps + longint'(BIST_CLOCKS + 64) * pix_period_ps());
        reg_read(ADDR_BIST, bist);
        check(!bist[BIST_RUNNING], $sformatf("BIST %h after a refused start", bist));
        idle_bist_running = 1'b0;
        pixel_state.idle = 1'b1;
      end
      clear_causes(32'h87);
      cfg_cycles(6);
    endtask

    // Start of frame around the clock in which a BIST start takes effect
    // Trials one clock repeat apart behave alike, so the outcome is a function of the offset of the start of frame
    // from the BIST start's request: a stream error up to some offset and bist_drop from there on. The first offset
    // with bist_drop is found by bisection, and the offset after it is tried too, so both clocks around the start
    // are covered.
    task automatic bist_start_meets();
      longint round_ps;
      longint repeats;
      int low;
      int high;
      int offset;
      int rounds;
      bit ran;
      bit stream_error;
      bit dropped;
      note("bist: a frame start and a bad beat around the clock in which a BIST start takes effect");
      clear_causes(32'h87);
      cfg_cycles(6);
      round_ps = cfg_negedge_after(2000000);
      low = -4;
      high = 0;
      rounds = 0;
      forever begin
        if (rounds == 0)
          offset = low;
        else if (rounds == 1)
          offset = high;
        else if (high - low > 1)
          offset = (low + high) / 2;
        else
          offset = high + 1;
        if (rounds > 0) begin
          repeats = (now_ps() + 2000000 - round_ps) / repeat_ps() + 1;
          round_ps += repeats * repeat_ps();
        end
        bist_meet_trial(round_ps, offset, ran, stream_error, dropped);
        note($sformatf("bist: frame start %0d clocks after the BIST request: %s, BIST %s", offset,
                       choose(stream_error, choose(dropped, "stream_error and bist_drop", "stream_error"),
                              choose(dropped, "bist_drop", "no flag")), choose(ran, "ran", "refused")));
        if (rounds == 0) begin
          check(stream_error && !dropped, $sformatf("a frame start %0d clocks before the BIST request was not %s",
                                                    -offset, "dropped with a stream error"));
          high = int'((host_ack_edge - host_request_edge + 3) * CFG_PERIOD_PS / pix_period_ps()) + 4;
        end else if (rounds == 1) begin
          check(dropped && !stream_error, $sformatf("a frame start %0d clocks after the BIST request, %s", offset,
                                                    "after its acknowledge, was not dropped with bist_drop"));
        end else if (high - low <= 1 && offset == high + 1) begin
          check(dropped && !stream_error, $sformatf("a frame start %0d clocks after the BIST request, %s", offset,
                                                    "after one that was dropped with bist_drop, was not"));
          break;
        end else if (dropped) begin
          high = offset;
        end else begin
          low = offset;
        end
        rounds++;
      end
      note($sformatf("bist: a frame start is ignored from %0d clocks after the BIST request, %0d trials", high,
                     rounds + 1));
      meet_round_ps = round_ps;
      meet_first_drop = high;
    endtask

    // Next moment for a BIST request on the phase of the last meet trial, a whole number of clock repeats later
    function automatic longint next_meet_round();
      longint repeats;
      repeats = (now_ps() + 2000000 - meet_round_ps) / repeat_ps() + 1;
      meet_round_ps += repeats * repeat_ps();
      return meet_round_ps;
    endfunction

    // clk_pix falling edge that drives a beat a given number of clocks after a BIST request, as bist_meet_trial
    // places it; the beat is taken at the rising edge half a period later
    function automatic longint meet_drive_ps(longint request_ps, int offset);
      return ((request_ps + offset * pix_period_ps() + pix_period_ps() - 1) / pix_period_ps()) * pix_period_ps();
    endfunction

    // Play a one-line frame whose start of frame, in slot 4, is driven at a given clk_pix falling edge
    task automatic play_frame_at(frame_record record, longint drive_ps);
      stream_plan plan;
      plan = new();
      plan.idle(4);
      add_frame(plan, record, 0);
      wait_until_ps(drive_ps - 4 * pix_period_ps() - 1000);
      check(now_ps() < drive_ps - 4 * pix_period_ps(), "bench error: no time left before an aligned frame");
      play(plan);
    endtask

    // Poll STATUS a number of times and tell whether busy read 1
    task automatic poll_busy(int reads, inout bit busy_seen);
      bit [31:0] status;
      for (int index = 0; index < reads; index++) begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BUSY])
          busy_seen = 1'b1;
      end
    endtask

    // One trial of whole frames against a BIST start, on the clock phase of bist_start_meets
    // Every trial repeats that phase, so the BIST takes its start at the clk_pix edge S at which a start of frame
    // first met the running BIST there, and running falls at R = S + BIST_CLOCKS. A one-line frame may start a
    // given number of clocks from the BIST request, a second one in the middle of the run while STATUS is polled,
    // and a last one at R plus a given number of clocks. Only the idle cause is enabled, so cfg_irq shows
    // STATUS.idle, which must stay 0 up to R.
    task automatic bist_frame_trial(bit with_early, int early_offset, bit with_middle, bit with_late, int late);
      frame_record early_record;
      frame_record middle_record;
      frame_record late_record;
      stream_plan plan;
      bit [31:0] status;
      bit [31:0] bist;
      longint request_ps;
      longint start_ps;
      longint end_ps;
      longint early_ps;
      longint late_ps;
      longint clear_edge;
      longint first_high;
      bit ran;
      bit busy_seen;
      bit complete;
      string what;

      // Let the last idle set land, then clear every cause
      wait_status(1 << STATUS_BUSY | 1 << STATUS_CONFIGURED | 1 << STATUS_SWAP_PENDING, 1 << STATUS_CONFIGURED, 50,
                  "idle pixel domain before a BIST meet trial");
      cfg_cycles(8);
      clear_causes(32'h187);
      clear_edge = host_ack_edge;
      request_ps = next_meet_round();
      start_ps = meet_drive_ps(request_ps, meet_first_drop) + pix_half_ps;
      end_ps = start_ps + longint'(BIST_CLOCKS) * pix_period_ps();
      early_ps = meet_drive_ps(request_ps, early_offset);
      what = $sformatf("start of frame %0d clocks after the BIST request (S %s %0d)", early_offset,
                       (early_offset < meet_first_drop) ? "-" : "+",
                       (early_offset < meet_first_drop) ? meet_first_drop - early_offset
                                                        : early_offset - meet_first_drop);
      note($sformatf("bist: trial with %s%s%s", choose(with_early, what, "no frame at the start"),
                     choose(with_middle, ", a frame in the middle of the run", ""),
                     choose(with_late, $sformatf(", a start of frame at R %s %0d", (late < 0) ? "-" : "+",
                                                 (late < 0) ? -late : late), "")));

      // Start the BIST, with a frame around the clock at which it takes its start
      if (with_early) begin
        early_record = expect_frame($sformatf("frame whose %s", what), active_frame(TEXTURE_RANDOM), active_map());
        post_pixel_open(CAUSE_BIST_DROP, early_ps + pix_half_ps,
                        early_ps + pix_half_ps + (1 + FLAG_CLOCKS_MAX) * pix_period_ps());
      end
      idle_bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      fork
        begin
          if (with_early)
            play_frame_at(early_record, early_ps);
        end
        begin
          wait_for_request_at(request_ps);
          give_refusal(LEVEL_OPEN, 1'b1);
          reg_write(ADDR_BIST, 32'd1);
          bist_started_ps = request_ps;
        end
      join

      // Read the outcome once the flags have crossed
      busy_seen = 1'b0;
      poll_busy(4, busy_seen);
      cfg_cycles(4);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_BIST, bist);
      ran = bist[BIST_RUNNING];
      regs.error = status[STATUS_ERROR];

      // Judge the frame at the start
      // One accepted before S meets the BIST start, which must be refused. One from S on is dropped.
      if (with_early && early_offset < meet_first_drop) begin
        check(!ran && status[STATUS_ERROR] === 1'b1,
              $sformatf("BIST start that meets a frame whose %s: BIST %h, STATUS %h, expected the start refused %s",
                        what, bist, status, "with the error bit"));
        check(status[STATUS_BIST_DROP] === 1'b0,
              $sformatf("BIST start that meets a frame whose %s: STATUS %h, the frame was dropped with bist_drop",
                        what, status));
        wait_record(early_record, 400, complete);
        check(complete, $sformatf("frame whose %s, accepted before the BIST start: %0d of %0d output beats came out",
                                  what, early_record.count, early_record.max_count));
      end else begin
        check(ran && status[STATUS_ERROR] === 1'b0,
              $sformatf("BIST start%s: BIST %h, STATUS %h, expected running and no error",
                        with_early ? $sformatf(" with a %s", what) : "", bist, status));
        if (with_early) begin
          check(status[STATUS_BIST_DROP] === 1'b1,
                $sformatf("%s: STATUS %h, expected bist_drop", what, status));
          wait_record(early_record, 200, complete);
          check(early_record.count == 0, $sformatf("%s: %0d output beats came out of a frame dropped by the BIST",
                                                   what, early_record.count));
        end
      end
      if (ran) begin
        pixel_state.bist_running = 1'b1;
        check(!busy_seen, $sformatf("STATUS.busy read 1 after the BIST start%s",
                                    with_early ? $sformatf(" with a %s", what) : ""));

        // Drop a frame in the middle of the run while STATUS is polled
        if (with_middle) begin
          clear_causes(cause_mask(CAUSE_BIST_DROP));
          cfg_cycles(4);
          middle_record = expect_frame("frame in the middle of a BIST run", active_frame(TEXTURE_RANDOM),
                                       active_map());
          plan = new();
          plan.idle(8);
          add_frame(plan, middle_record, 0);
          plan.flag(8, CAUSE_BIST_DROP);
          busy_seen = 1'b0;
          fork
            play(plan);
            poll_busy(8, busy_seen);
          join
          wait_record(middle_record, 200, complete);
          cfg_cycles(4);
          reg_read(ADDR_STATUS, status);
          check(middle_record.count == 0 && !busy_seen && status[STATUS_BIST_DROP] === 1'b1,
                $sformatf("frame in the middle of a BIST run: %0d output beats, busy %s, STATUS %h, expected %s",
                          middle_record.count, choose(busy_seen, "read 1", "stayed 0"), status,
                          "no beat, busy 0 and bist_drop"));
        end

        // Start a frame at R plus a number of clocks
        // From R on the frame is taken. Before R it is dropped with bist_drop.
        if (with_late) begin
          if (status[STATUS_BIST_DROP])
            clear_causes(cause_mask(CAUSE_BIST_DROP));
          late_ps = start_ps - pix_half_ps + longint'(BIST_CLOCKS + late) * pix_period_ps();
          late_record = unqueued_frame($sformatf("frame started at R %s %0d", (late < 0) ? "-" : "+",
                                                 (late < 0) ? -late : late), active_frame(TEXTURE_RANDOM),
                                       active_map());
          post_pixel_open(CAUSE_BIST_DROP, late_ps + pix_half_ps,
                          late_ps + pix_half_ps + (1 + FLAG_CLOCKS_MAX) * pix_period_ps());
          records.push_back(late_record);
          play_frame_at(late_record, late_ps);
          wait_record(late_record, 400, complete);
          cfg_cycles(4);
          reg_read(ADDR_STATUS, status);
          if (late < 0)
            check(late_record.count == 0 && status[STATUS_BIST_DROP] === 1'b1,
                  $sformatf("%s, while running is high: %0d output beats, STATUS %h, expected no beat and bist_drop",
                            late_record.name, late_record.count, status));
          else begin
            check(complete, $sformatf("%s, after the BIST run: %0d of %0d output beats came out", late_record.name,
                                      late_record.count, late_record.max_count));
            check(status[STATUS_BIST_DROP] === 1'b0,
                  $sformatf("%s, after the BIST run: STATUS %h, the start of frame set bist_drop", late_record.name,
                            status));
          end
        end

        // Check that the idle bit stayed 0 up to R
        wait_until_ps(end_ps);
        cfg_cycles(2);
        first_high = 0;
        for (longint index = clear_edge + 1; index < cfg_edge_after(end_ps); index++)
          if (first_high == 0 && irq_after(index))
            first_high = index;
        check(first_high == 0,
              $sformatf("cfg_irq, with only idle enabled, rose after clk_cfg edge %0d, %0d clk_pix clocks before %s",
                        first_high, (end_ps - cfg_edge_ps(first_high)) / pix_period_ps(),
                        "the BIST run ends"));
        bist_wait_end();
      end else begin
        wait_until_ps(request_ps + longint'(BIST_CLOCKS + 64) * pix_period_ps());
        reg_read(ADDR_BIST, bist);
        check(!bist[BIST_RUNNING], $sformatf("BIST %h after a refused start", bist));
        idle_bist_running = 1'b0;
        pixel_state.idle = 1'b1;
      end
      note($sformatf("bist: trial done, BIST %s, STATUS %h at the last read", choose(ran, "ran", "refused"), status));
      clear_causes(32'h87);
      cfg_cycles(6);
    endtask

    // Whole frames against a BIST start, and starts of frame around the end of the run
    task automatic bist_frames_meet();
      note($sformatf("bist: whole frames against a BIST start, S at %0d clocks after the request", meet_first_drop));
      configure(16, 0, 1'b0);
      set_enables(cause_mask(CAUSE_IDLE));

      // Frames that the frame timer accepts two clocks and one clock before S
      bist_frame_trial(1'b1, meet_first_drop - 2, 1'b0, 1'b0, 0);
      bist_frame_trial(1'b1, meet_first_drop - 1, 1'b0, 1'b0, 0);

      // Frames at S, in the middle of the run and at R - 1, all dropped
      bist_frame_trial(1'b1, meet_first_drop, 1'b1, 1'b1, -1);

      // One start of frame at each of R to R + 4
      for (int late = 0; late <= 4; late++)
        bist_frame_trial(1'b0, 0, 1'b0, 1'b1, late);
      set_enables(32'd0);
      clear_causes(32'h187);
      cfg_cycles(6);
    endtask

    // Cycles from a refused BIST start's acknowledge after both resets until configured reads 1
    // The start may have met the pixel domain still seen in reset, so the set can be sent after it: the pixel domain
    // is seen released within two cycles of the acknowledge, the set is pending within an APPLY's 25 cycles, its
    // commit (a map read of three clk_pix clocks) ends within two cycles, and configured reads 1 three cycles later.
    localparam int SET_AFTER_REFUSAL_CYCLES = 2 + ACK_BOUND_CYCLES + 2 + STATUS_LAG_CYCLES;

    // Access that needs the pixel domain after both resets, rst_pix_n rising first and rst_cfg_n lag cycles after it
    // Kind 0 is a BIST start, 1 a MAP write of word RELEASE_WORD, 2 an APPLY. With edge 0 the request is held
    // through the release and taken at the third edge after rst_cfg_n rises: a BIST start is raised before the
    // resets, one or two cycles before they fall, and the others while both resets are low, so that no MAP write or
    // APPLY is in flight at the reset. With edge 3 to 7 it is raised after the release so that it is taken at that
    // edge. The pixel domain needs the set of reset values that the configuration half sends, so an access held or
    // taken at the third to the fifth edge waits up to the fifth and is refused with the error bit there: its
    // acknowledge comes from the fifth edge on, within 25 cycles of the edge that took it (the held request is taken
    // as a new one at the third), and configured reads 1 within SET_AFTER_REFUSAL_CYCLES of it. One taken at the
    // sixth edge or later is carried out behind that set, within 25 cycles: the set is committed before the access
    // takes effect, and so before its acknowledge, and configured reads 1 from three cycles after it. A BIST start
    // then runs, and a run is ended by a pixel reset. A MAP write lands in bank 1, which is inactive after the
    // commit of bank 0, and a refused one changes no bank; bank 0 is read after a swap to bank 1, and the swap is
    // undone. An APPLY sends the reset values again, which are committed at once in the idle pixel domain, so
    // configured reads 1 from two cycles and the status lag after its acknowledge even if its set replaced a pending
    // one.
    task automatic access_after_both_resets(int kind, int lag, int take_edge);
      bit [31:0] read_data;
      bit [31:0] status;
      bit [31:0] bist;
      bit [31:0] data;
      bit [31:0] word;
      bit [11:0] address;
      longint start;
      longint fall_ps;
      longint rise_ps;
      longint first;
      longint take;
      longint ack;
      longint status_ack;
      bit held;
      bit refused;
      bit expect_refused;
      string what;
      held = take_edge == 0;
      expect_refused = held || take_edge <= 5;
      address = (kind == 0) ? ADDR_BIST : ((kind == 1) ? ADDR_MAP + 12'(RELEASE_WORD) : ADDR_APPLY);
      data = (kind == 0) ? 32'd1 : 32'd0;
      if (kind == 1) begin
        data = random_word();
        while (data == bank_word[0][RELEASE_WORD] || data == bank_word[1][RELEASE_WORD])
          data = random_word();
      end
      what = $sformatf("%s %s the %s edge after rst_cfg_n rises %0d cycles after rst_pix_n",
                       choose(kind == 0, "BIST start", choose(kind == 1, "MAP write", "APPLY")),
                       choose(held, "held through both resets to", "raised for"), edge_name(held ? 3 : take_edge),
                       lag);
      expect_status(1 << STATUS_ERROR | 1 << STATUS_PIX_RESET | 1 << STATUS_BUSY | 1 << STATUS_CONFIGURED,
                    1 << STATUS_CONFIGURED, "STATUS before both resets");
      if (kind == 1)
        check(active_bank == 0 && bank_known[0][RELEASE_WORD] && bank_known[1][RELEASE_WORD],
              $sformatf("bench error: %s: bank %0d in use, or word %0d not known", what, active_bank, RELEASE_WORD));

      // Raise a held BIST start, then reset both domains one or two cycles later, while it is in progress
      @(negedge clk_cfg);
      start = cfg_edge;
      host_active = 1'b1;
      idle_open();
      if (held && kind == 0) begin
        give_refusal(LEVEL_OPEN, 1'b1);
        raise_request(1'b1, address, data);
      end
      fall_ps = cfg_edge_ps(start + 1 + (1 + lag % 2)) + random_range(1000, 9000);
      wait_until_ps(fall_ps);
      set_resets(1'b1, 1'b1, 1'b0);
      give_refusal(LEVEL_OPEN, 1'b1);
      if (held && kind != 0) begin
        cfg_cycles(2);
        raise_request(1'b1, address, data);
      end
      rise_ps = fall_ps + longint'(RESET_MINIMUM_NS * 1000.0) + random_range(1000, 19000);
      wait_until_ps(rise_ps);
      set_resets(1'b1, lag == 0, 1'b1);
      if (lag > 0) begin
        wait_until_ps(rise_ps + lag * CFG_PERIOD_PS);
        set_resets(1'b0, 1'b1, 1'b1);
      end
      first = cfg_edge_after(now_ps());
      forget_settings();
      if (kind == 0) begin
        pixel_state.bist_running = 1'b1;
        idle_bist_running = 1'b1;
        pixel_state.idle = 1'b0;
      end
      take = first + 2 + (held ? 0 : take_edge - 3);
      if (!held) begin
        wait_until_ps(cfg_edge_ps(take) - CFG_PERIOD_PS / 2 + 1000);
        raise_request(1'b1, address, data);
      end
      finish_raised(take, what, read_data, ack);
      if (expect_refused && ack != 0)
        check(ack >= first + 4, $sformatf("%s: acknowledged at edge %0d after rst_cfg_n rises, before the fifth", what,
                                          ack - first + 1));

      // Judge a BIST start from STATUS and BIST read three cycles after its acknowledge, and a MAP write or an APPLY
      // from the first STATUS read acknowledged three cycles after it, or five after an APPLY's
      if (kind == 0)
        cfg_cycles(STATUS_LAG_CYCLES);
      reg_read(ADDR_STATUS, status);
      status_ack = host_ack_edge;
      while (kind != 0 && status_ack < ack + STATUS_LAG_CYCLES + ((kind == 2) ? 2 : 0)) begin
        reg_read(ADDR_STATUS, status);
        status_ack = host_ack_edge;
      end
      refused = status[STATUS_ERROR];
      if (expect_refused)
        check(refused, $sformatf("%s: the pixel domain needs its set at the fifth edge, but carried out, STATUS %h",
                                 what, status));
      else
        check(!refused, $sformatf("%s: taken after the fifth edge, but refused with the error bit, STATUS %h", what,
                                  status));
      bist = '0;
      if (kind == 0)
        reg_read(ADDR_BIST, bist);
      if (refused) begin
        if (kind == 0)
          check(!bist[BIST_RUNNING], $sformatf("%s: refused with the error bit, but BIST %h", what, bist));
        while (cfg_edge < ack + SET_AFTER_REFUSAL_CYCLES - 1)
          @(negedge clk_cfg);
        reg_read(ADDR_STATUS, status);
        status_ack = host_ack_edge;
        check(status[STATUS_CONFIGURED],
              $sformatf("%s: refused, STATUS %h %0d cycles after the acknowledge, configured still 0", what, status,
                        status_ack - ack));
      end else begin
        if (kind == 0)
          check(bist[BIST_RUNNING], $sformatf("%s: acknowledged with no error, but BIST %h", what, bist));
        check(status[STATUS_CONFIGURED],
              $sformatf("%s: carried out, STATUS %h %0d cycles after the acknowledge, configured still 0", what, status,
                        status_ack - ack));
      end
      note($sformatf("bist: %s: %s, acknowledged at edge %0d after rst_cfg_n rises, %0d cycles after its %s",
                     what, choose(refused, "refused", "carried out"), ack - first + 1, ack - take + 1,
                     $sformatf("request, STATUS %h, BIST %h", status, bist)));
      regs.error = refused;
      if (refused)
        model_write(ADDR_STATUS, 32'h1);

      // End a run with a pixel reset, which leaves the memories undefined
      if (kind == 0 && (bist[BIST_RUNNING] || !refused)) begin
        reset_pixel(RESET_MINIMUM_NS);
        for (int bank = 0; bank < 2; bank++)
          for (int index = 0; index < MAP_WORDS; index++)
            bank_known[bank][index] = 1'b0;
      end
      pixel_state.bist_running = 1'b0;
      idle_bist_running = 1'b0;
      pixel_state.idle = 1'b1;
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET | 1 << STATUS_BUSY, 1 << STATUS_CONFIGURED, 50,
                  $sformatf("configured after a %s", what));

      // Read both banks after a MAP write, then return to bank 0
      if (kind == 1) begin
        reg_read(ADDR_MAP + 12'(RELEASE_WORD), word);
        check(word == (refused ? bank_word[1][RELEASE_WORD] : data),
              $sformatf("%s, %s: bank 1, inactive after the commit, reads %h, expected %h", what,
                        choose(refused, "refused", "carried out"), word, refused ? bank_word[1][RELEASE_WORD] : data));
        bank_word[1][RELEASE_WORD] = word;
        apply_settings(active_width, active_last_line, active_binned, 1);
        wait_commit("swap to bank 1 after both resets");
        reg_read(ADDR_MAP + 12'(RELEASE_WORD), word);
        check(word == bank_word[0][RELEASE_WORD],
              $sformatf("%s: after a swap to bank 1, bank 0 reads %h, expected its word %h", what, word,
                        bank_word[0][RELEASE_WORD]));
        bank_word[0][RELEASE_WORD] = word;
        apply_settings(active_width, active_last_line, active_binned, 0);
        wait_commit("swap back to bank 0 after both resets");
      end
    endtask

    task automatic bist_start_after_both_resets(int lag, int take_edge);
      access_after_both_resets(0, lag, take_edge);
    endtask

    // BIST starts, MAP writes and APPLYs that meet the set sent after both resets
    task automatic bist_starts_after_both_resets();
      note("bist: BIST start after both resets, rst_pix_n rising first");

      // A start held before the resets may reach the pixel domain before its reset, so the maps are unknown
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < MAP_WORDS; index++)
          bank_known[bank][index] = 1'b0;
      for (int lag = 0; lag < 3; lag++) begin
        bist_start_after_both_resets(lag, 0);
        for (int take_edge = 3; take_edge <= 7; take_edge++)
          bist_start_after_both_resets(lag, take_edge);
      end
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      good_frame("frame after the BIST starts after both resets", TEXTURE_RANDOM, 60);

      // Bank 0 in use, with word RELEASE_WORD told apart in the two banks
      note("bist: MAP writes and APPLYs after both resets, rst_pix_n rising first");
      reg_write(ADDR_MAP + 12'(RELEASE_WORD), RELEASE_BANK0);
      bank_word[1 - active_bank][RELEASE_WORD] = RELEASE_BANK0;
      bank_known[1 - active_bank][RELEASE_WORD] = 1'b1;
      apply_settings(active_width, active_last_line, active_binned, 1 - active_bank);
      wait_commit("swap before the accesses after both resets");
      reg_write(ADDR_MAP + 12'(RELEASE_WORD), RELEASE_BANK1);
      bank_word[1 - active_bank][RELEASE_WORD] = RELEASE_BANK1;
      bank_known[1 - active_bank][RELEASE_WORD] = 1'b1;
      if (active_bank != 0) begin
        apply_settings(active_width, active_last_line, active_binned, 0);
        wait_commit("swap to bank 0 before the accesses after both resets");
      end
      for (int lag = 0; lag < 3; lag++)
        for (int kind = 1; kind <= 2; kind++) begin
          access_after_both_resets(kind, lag, 0);
          for (int take_edge = 3; take_edge <= 7; take_edge++)
            access_after_both_resets(kind, lag, take_edge);
        end
      load_map(sensor_map(6, 16, 4, 0), 6, 32, 5, 1'b0);
      good_frame("frame after the accesses after both resets", TEXTURE_RANDOM, 60);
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
      idle_bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      plan = new();
      add_ignored_frame(plan, 32, 6);
      plan.flag(0, CAUSE_BIST_DROP);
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
      idle_bist_running = 1'b0;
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

      // Run the march with scan_mode high, which holds every SRAM enable low
      // No access reaches a memory, so the read registers keep their last value, which cannot match both the
      // zeros and the ones of the march, and every macro must fail.
      note("bist: a run with scan_mode high, where no memory takes an access");
      scan_mode = 1'b1;
      -> input_update;
      model_write(ADDR_BIST, 32'd1);
      start_acknowledged = $realtime;
      pixel_state.bist_running = 1'b1;
      idle_bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      wait_until(start_acknowledged + (BIST_CLOCKS + 64) * pix_period_ns);
      reg_read(ADDR_BIST, data);
      pixel_state.bist_running = 1'b0;
      idle_bist_running = 1'b0;
      pixel_state.idle = 1'b1;
      note($sformatf("bist: BIST register %h after a run with scan_mode high", data));
      check(data == (1 << BIST_DONE | 1 << BIST_FAIL | 32'h03FF_0000),
            $sformatf("BIST %h after a run with scan_mode high, expected done, fail and all ten macros failed", data));
      scan_mode = 1'b0;
      -> input_update;
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < MAP_WORDS; index++)
          bank_known[bank][index] = 1'b0;
      reset_pixel(RESET_MINIMUM_NS);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      expect_read(ADDR_BIST, 32'd0, "BIST after a pixel reset that follows a failed run");

      // Meet a BIST start with a frame start
      bist_start_meets();

      // Meet it with whole frames, and start frames around the end of the run
      bist_frames_meet();

      // Meet it with the set sent after both resets
      bist_starts_after_both_resets();
    endtask

    function automatic string drop_name(int kind);
      case (kind)
        0: return "an early start of frame";
        1: return "an early tlast";
        2: return "a missing tlast";
        3: return "a beat in the first padding clock";
        default: return "a beat in the second padding clock";
      endcase
    endfunction

    // Frame dropped by a stream error, then a new start of frame a given number of clocks after the dropping beat
    // The dropped frame has row 0 and row 1 up to its dropping beat. The vertical blanking minimum counts from the
    // last beat of a frame's last line, so no spacing is needed after a drop and the new frame must give all its
    // rows. Its stream error flag is cleared while the new frame runs and must stay clear.
    task automatic start_after_drop(int kind, int gap);
      stream_plan plan;
      frame_record record;
      dms_frame dropped;
      slot_t beat;
      bit [31:0] status;
      bit complete;
      int row_beats;
      int drop_slot;
      string name;
      name = $sformatf("frame %0d clocks after a drop by %s", gap, drop_name(kind));
      plan = new();
      dropped = active_frame(TEXTURE_RANDOM);

      // Send row 0, then row 1 up to the beat that drops the frame
      add_lines(plan, null, dropped, 0, 0, 1, PADDING_BEATS);
      row_beats = (kind == 2) ? active_width / 2 - 1 : 3;
      if (kind <= 2) begin
        plan.idle(PADDING_BEATS);
        for (int index = 0; index < row_beats; index++) begin
          beat.valid = 1'b1;
          beat.user = 1'b0;
          beat.last = 1'b0;
          beat.data = dropped.input_beat(1, index);
          plan.slot.push_back(beat);
        end
      end else if (kind == 4) begin
        plan.idle(1);
      end
      beat.valid = 1'b1;
      beat.user = kind == 0;
      beat.last = kind == 1;
      beat.data = dropped.input_beat(1, (kind <= 2) ? row_beats : 0);
      drop_slot = plan.size();
      plan.slot.push_back(beat);
      plan.flag(drop_slot, CAUSE_STREAM_ERROR);

      // Start the new frame, one beat a clock and three clocks between lines
      plan.idle(gap - 1);
      record = expect_frame(name, active_frame(TEXTURE_RANDOM), active_map());
      add_lines(plan, record, record.frame, 0, record.frame.last_line, 1, PADDING_BEATS + 1);
      note($sformatf("broken: %s at clock %0d of a frame, a new start of frame %0d clocks later", drop_name(kind),
                     drop_slot, gap));
      fork
        play(plan);
        begin
          // Read the drop's flag once it has crossed, then clear it
          idle_clocks(drop_slot + gap + FLAG_CLOCKS_MAX + 2);
          cfg_cycles(3);
          reg_read(ADDR_STATUS, status);
          check(status[STATUS_STREAM_ERROR] === 1'b1,
                $sformatf("%s: STATUS %h after the drop, stream_error not set", name, status));
          model_write(ADDR_STATUS, 32'h2);
        end
      join

      // Judge the new frame and the flag
      wait_record(record, 400, complete);
      check(complete, $sformatf("%s: %0d of %0d output beats came out", name, record.count, record.max_count));
      cfg_cycles(4);
      reg_read(ADDR_STATUS, status);
      check(status[STATUS_STREAM_ERROR] === 1'b0 && status[STATUS_ERROR] === 1'b0,
            $sformatf("%s: STATUS %h after the frame, expected stream_error and error clear", name, status));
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
      plan.flag(error_slot, CAUSE_STREAM_ERROR);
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
      plan.flag(error_slot, CAUSE_STREAM_ERROR);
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
      plan.flag(error_slot, CAUSE_STREAM_ERROR);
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
      plan.flag(plan.size(), CAUSE_STREAM_ERROR);
      add_ignored_frame(plan, 32, 8);
      plan.idle(minimum_vertical_blank(32));
      play(plan);
      wait_outputs(20000, "start during the flush");
      expect_status(1 << STATUS_STREAM_ERROR, 1 << STATUS_STREAM_ERROR, "stream error after a start in the flush");
      model_write(ADDR_STATUS, 32'h2);
      good_frame("good frame after a start in the flush", TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status at the end");

      // Start a frame in each of the five clocks after each kind of dropping beat
      note("broken: a new start of frame in each of the five clocks after a dropping beat");
      configure(16, 2, 1'b0);
      for (int kind = 0; kind < 5; kind++)
        for (int gap = 1; gap <= 5; gap++)
          start_after_drop(kind, gap);
      good_frame("good frame after the starts that follow a drop", TEXTURE_RANDOM, 100);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status after the starts that follow a drop");
    endtask


    // Interrupt helpers

    // Give the next access a refusal for the interrupt monitor
    // A forced one stands even where a pixel reset would leave the outcome open.
    function automatic void give_refusal(int level, bit forced);
      next_hint = level;
      next_hint_forced = forced;
      hint_given = 1'b1;
    endfunction

    task automatic set_enables(bit [31:0] value);
      model_write(ADDR_IRQ_ENABLE, value);
    endtask

    task automatic cfg_cycles(int count);
      repeat (count) @(negedge clk_cfg);
    endtask

    function automatic string cause_name(int cause);
      case (cause)
        CAUSE_ERROR: return "error";
        CAUSE_STREAM_ERROR: return "stream_error";
        CAUSE_BIST_DROP: return "bist_drop";
        CAUSE_IDLE: return "idle";
        default: return "bist_end";
      endcase
    endfunction

    function automatic bit [31:0] cause_mask(int cause);
      return 32'd1 << CAUSE_BIT[cause];
    endfunction

    // Value of cfg_irq after an edge, as the monitor sampled it
    function automatic bit irq_after(longint edge_index);
      if (!irq_sample.exists(edge_index)) begin
        fail($sformatf("bench error: no cfg_irq sample after edge %0d", edge_index));
        return 1'b0;
      end
      return irq_sample[edge_index];
    endfunction

    // First edge from a given one after which cfg_irq showed a level, from the monitor's samples
    function automatic longint irq_edge_from(longint first, bit level);
      for (longint index = first; index < cfg_edge; index++)
        if (irq_sample.exists(index) && irq_sample[index] == level)
          return index;
      return 0;
    endfunction

    // Wait for cfg_irq to show a level and give the edge after which it does
    task automatic wait_irq(bit level, int limit_cycles, string what, output longint edge_index);
      int cycles;
      cycles = 0;
      @(negedge clk_cfg);
      while (cfg_irq !== level && cycles < limit_cycles) begin
        @(negedge clk_cfg);
        cycles++;
      end
      edge_index = cfg_edge;
      if (cfg_irq !== level)
        fail($sformatf("%s: cfg_irq stayed %b for %0d clk_cfg cycles", what, cfg_irq, limit_cycles));
    endtask

    function automatic void check_irq(bit level, string what);
      check(cfg_irq === level, $sformatf("%s: cfg_irq is %b, expected %b", what, cfg_irq, level));
    endfunction

    // Read STATUS and compare the four cause bits with a value
    task automatic expect_causes(bit [31:0] value, string what);
      bit [31:0] status;
      bit [31:0] mask;
      mask = cause_mask(CAUSE_ERROR) | cause_mask(CAUSE_STREAM_ERROR) | cause_mask(CAUSE_BIST_DROP)
             | cause_mask(CAUSE_BIST_END);
      reg_read(ADDR_STATUS, status);
      if ((status & mask) != (value & mask))
        fail($sformatf("%s: STATUS causes %h, expected %h", what, status & mask, value & mask));
    endtask

    task automatic wait_until_ps(longint moment);
      if (moment > now_ps())
        #(real'(moment - now_ps()) / 1000.0);
    endtask

    // Wait until just before a clk_cfg falling edge, so that the next access drives its request there
    task automatic wait_for_request_at(longint negedge_ps);
      wait_until_ps(negedge_ps - 5000);
    endtask

    // Period after which both clocks line up again, so that a sequence started then repeats to the cycle
    function automatic longint repeat_ps();
      longint first;
      longint second;
      longint remainder;
      first = pix_period_ps();
      second = CFG_PERIOD_PS;
      while (second != 0) begin
        remainder = first % second;
        first = second;
        second = remainder;
      end
      return (pix_period_ps() / first) * CFG_PERIOD_PS;
    endfunction

    // Next clk_cfg falling edge at least a margin from now
    function automatic longint cfg_negedge_after(longint margin_ps);
      return cfg_edge_ps(cfg_edge_after(now_ps() + margin_ps)) + CFG_PERIOD_PS / 2;
    endfunction

    // Causes
    // A refused access: a width that is not a multiple of 8
    task automatic cause_error();
      model_write(ADDR_WIDTH, 32'd12);
    endtask

    // Frame with an early tlast in its third line, after some idle clocks; gives the slot of the bad beat
    function automatic frame_record stream_error_plan(stream_plan plan, int idle_before, output int error_slot);
      frame_record record;
      plan.idle(idle_before);
      record = expect_frame("frame with an early tlast", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 40);
      error_slot = record.beat_slot[2 * (active_width / 2) + 3];
      plan.slot[error_slot].last = 1'b1;
      plan.flag(error_slot, CAUSE_STREAM_ERROR);
      expect_cut(record, error_slot);
      return record;
    endfunction

    task automatic cause_stream_error();
      stream_plan plan;
      frame_record record;
      int error_slot;
      plan = new();
      record = stream_error_plan(plan, 0, error_slot);
      play(plan);
      close_record(record, 40);
    endtask

    // Start of frame during the BIST
    task automatic cause_bist_drop();
      stream_plan plan;
      plan = new();
      add_ignored_frame(plan, active_width, 2);
      plan.flag(0, CAUSE_BIST_DROP);
      play(plan);
    endtask

    task automatic bist_start();
      model_write(ADDR_BIST, 32'd1);
      pixel_state.bist_running = 1'b1;
      idle_bist_running = 1'b1;
      pixel_state.idle = 1'b0;
      bist_started_ps = now_ps();
    endtask

    // Wait for BIST.done, then take the maps as the march left them
    task automatic bist_wait_end();
      bit [31:0] data;
      longint limit;
      wait_until_ps(bist_started_ps + longint'(BIST_CLOCKS - 40) * pix_period_ps());
      limit = now_ps() + 4000000;
      forever begin
        reg_read(ADDR_BIST, data);
        if (data[BIST_DONE] || now_ps() > limit)
          break;
        cfg_cycles(3);
      end
      check(data == (1 << BIST_DONE), $sformatf("BIST %h at the end of a run, expected done", data));
      pixel_state.bist_running = 1'b0;
      idle_bist_running = 1'b0;
      pixel_state.idle = 1'b1;
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < MAP_WORDS; index++) begin
          bank_word[bank][index] = '0;
          bank_known[bank][index] = 1'b1;
        end
    endtask

    task automatic clear_causes(bit [31:0] mask);
      model_write(ADDR_STATUS, mask);
    endtask

    // Clear every cause and every enable, with the pixel domain out of reset
    // bist_end may be kept, since only a BIST run sets it again.
    task automatic irq_quiet(bit keep_bist_end = 1'b0);
      bit [31:0] left;
      left = (keep_bist_end && irq_model.status[CAUSE_BIST_END].at(cfg_edge) == LEVEL_HIGH)
             ? cause_mask(CAUSE_BIST_END) : 32'd0;
      set_enables(32'd0);
      clear_causes(keep_bist_end ? 32'h107 : 32'h187);
      regs.error = 1'b0;
      cfg_cycles(6);
      expect_causes(left, "causes after clearing them");
      check_irq(1'b0, "after clearing the causes and the enables");
    endtask

    // Produce one cause
    // A BIST run that is started for bist_drop ends later, so bist_drop is waited for here and the end later.
    task automatic produce_cause(int cause);
      case (cause)
        CAUSE_ERROR: cause_error();
        CAUSE_STREAM_ERROR: cause_stream_error();
        CAUSE_BIST_DROP: begin
          bist_start();
          idle_clocks(20);
          cause_bist_drop();
          cfg_cycles(8);
        end
        default: begin
          bist_start();
          bist_wait_end();
        end
      endcase
    endtask

    task automatic finish_cause(int cause);
      if (cause == CAUSE_BIST_DROP) begin
        bist_wait_end();
        cfg_cycles(4);
        clear_causes(cause_mask(CAUSE_BIST_END));
      end
    endtask

    // Check when cfg_irq falls after a clear that was acknowledged at edge a
    // Bits 0 and 7 clear at the acknowledge, so cfg_irq falls one cycle later. Bits 1 and 2 clear in the pixel
    // domain before it, so cfg_irq falls at the acknowledge or one cycle before it.
    task automatic check_clear_fall(int cause, longint a, string what);
      cfg_cycles(3);
      if (cause == CAUSE_STREAM_ERROR || cause == CAUSE_BIST_DROP) begin
        check(irq_after(a - 2) && !irq_after(a),
              $sformatf("%s: cfg_irq %b%b%b after edges %0d..%0d, clear acknowledged at %0d", what,
                        irq_after(a - 2), irq_after(a - 1), irq_after(a), a - 2, a, a));
        note($sformatf("%s: cleared, cfg_irq fell %s the acknowledge", what,
                       choose(irq_after(a - 1), "at", "one cycle before")));
      end else begin
        check(irq_after(a) && !irq_after(a + 1),
              $sformatf("%s: cfg_irq %b%b after edges %0d..%0d, clear acknowledged at %0d", what, irq_after(a),
                        irq_after(a + 1), a, a + 1, a));
        note($sformatf("%s: cleared, cfg_irq fell one cycle after the acknowledge", what));
      end
    endtask

    // One cause alone, first without its enable and then with it alone
    task automatic irq_cause_alone(int cause);
      bit [31:0] own;
      longint edge_index;
      string name;
      own = cause_mask(cause);
      name = cause_name(cause);

      // Without its enable, the others of revision 0x02 set
      // Each of these causes comes with a frame or a BIST run, which also sets the idle bit, so idle stays disabled.
      note($sformatf("irq: %s alone with the other enables set: cfg_irq stays low", name));
      set_enables(CAUSES_02_MASK & ~own);
      produce_cause(cause);
      cfg_cycles(6);
      check_irq(1'b0, $sformatf("%s without its enable", name));
      expect_causes(own, $sformatf("%s without its enable", name));

      // Enable it while pending, disable it, enable it alone, and clear it
      set_enables(CAUSES_02_MASK);
      wait_irq(1'b1, 8, $sformatf("%s enabled while pending", name), edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("%s enabled: cfg_irq rose after edge %0d, enable at %0d",
                                                       name, edge_index, host_ack_edge));
      note($sformatf("irq: %s enabled while pending, cfg_irq rose one cycle after the acknowledge", name));
      set_enables(CAUSES_02_MASK & ~own);
      wait_irq(1'b0, 8, $sformatf("%s disabled while pending", name), edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("%s disabled: cfg_irq fell after edge %0d, write at %0d",
                                                       name, edge_index, host_ack_edge));
      set_enables(own);
      cfg_cycles(3);
      clear_causes(own);
      check_clear_fall(cause, host_ack_edge, $sformatf("%s with its enable", name));
      expect_causes(32'd0, $sformatf("%s cleared", name));
      finish_cause(cause);

      // With its enable alone
      note($sformatf("irq: %s alone with only its enable set: cfg_irq rises", name));
      produce_cause(cause);
      if (cause == CAUSE_ERROR) begin
        wait_irq(1'b1, 8, name, edge_index);
        check(edge_index == host_ack_edge + 1, $sformatf("error: cfg_irq rose after edge %0d, refused write at %0d",
                                                         edge_index, host_ack_edge));
      end else begin
        wait_irq(1'b1, 400, name, edge_index);
      end
      if (cause == CAUSE_STREAM_ERROR || cause == CAUSE_BIST_DROP) begin
        edge_index = cfg_edge_after(last_flag_ps);
        while (!irq_after(edge_index) && edge_index < cfg_edge - 1)
          edge_index++;
        note($sformatf("irq: %s raised cfg_irq after edge %0d, %0d clk_cfg edges after the offending beat", name,
                       edge_index, edge_index - cfg_edge_after(last_flag_ps) + 1));
      end else begin
        note($sformatf("irq: %s raised cfg_irq after edge %0d", name, edge_index));
      end
      expect_causes(own, $sformatf("%s with its enable", name));
      clear_causes(own);
      check_clear_fall(cause, host_ack_edge, $sformatf("%s alone", name));
      finish_cause(cause);
      set_enables(32'd0);
      expect_causes(32'd0, $sformatf("after %s", name));
    endtask

    // All four causes, cleared one at a time in each order
    task automatic irq_clear_orders();
      int order [4];
      int pool [$];
      int code;
      bit [31:0] left;
      string text;
      note("irq: all four causes pending, cleared one at a time in each of the 24 orders");
      set_enables(CAUSES_02_MASK);
      for (int permutation = 0; permutation < 24; permutation++) begin

        // Pick the order from the permutation's number
        pool = '{0, 1, 2, 3};
        code = permutation;
        for (int place = 0; place < 4; place++) begin
          order[place] = pool[code % (4 - place)];
          pool.delete(code % (4 - place));
          code = code / (4 - place);
        end

        // Set the causes, in two orders of setting
        if (permutation % 2 == 1) begin
          cause_stream_error();
          cause_error();
        end
        bist_start();
        idle_clocks(20);
        cause_bist_drop();
        bist_wait_end();
        if (permutation % 2 == 0) begin
          cause_error();
          cause_stream_error();
        end
        cfg_cycles(6);
        check_irq(1'b1, "all four causes pending");
        left = 32'h87;
        expect_causes(left, "all four causes pending");

        // Clear them in this order
        text = "";
        for (int place = 0; place < 4; place++) begin
          clear_causes(cause_mask(order[place]));
          left &= ~cause_mask(order[place]);
          if (order[place] == CAUSE_ERROR)
            regs.error = 1'b0;
          cfg_cycles(5);
          expect_causes(left, $sformatf("after clearing %s", cause_name(order[place])));
          check_irq(place < 3, $sformatf("after clearing %s, %0d causes left", cause_name(order[place]), 3 - place));
          text = {text, " ", cause_name(order[place])};
        end
        note($sformatf("irq: order %0d cleared%s, cfg_irq fell only after the last", permutation, text));
      end
      set_enables(32'd0);
    endtask

    // A STATUS clear while rst_pix_n is low
    // Writes that clear bit 1 or 2 are refused and clear nothing, bits 0 and 7 in them included, and set the error
    // bit. Writes that clear only bits 0 or 7 are carried out.
    task automatic irq_clear_in_pixel_reset();
      longint edge_index;
      note("irq: STATUS clears during a pixel reset");
      bist_start();
      bist_wait_end();
      cause_stream_error();
      cause_error();
      set_enables(CAUSES_02_MASK);
      cfg_cycles(4);
      check_irq(1'b1, "causes pending before the pixel reset");
      set_resets(1'b1, 1'b0, 1'b0);
      wait_status(1 << STATUS_PIX_RESET, 1 << STATUS_PIX_RESET, 20, "pixel reset seen");
      pixel_state.in_reset = 1'b1;
      expect_causes(32'h81, "the pixel reset cleared bits 1 and 2, and kept 0 and 7");
      clear_causes(32'h87);
      cfg_cycles(4);
      check_irq(1'b1, "after a refused clear of every cause");
      expect_causes(32'h81, "a refused clear of every cause clears nothing");
      note("irq: a refused clear of bits 0, 1, 2 and 7 cleared nothing and cfg_irq stayed high");
      clear_causes(32'h01);
      cfg_cycles(4);
      expect_causes(32'h80, "a clear of bit 0 alone is carried out in a pixel reset");
      check_irq(1'b1, "bist_end still pending");
      clear_causes(32'h80);
      wait_irq(1'b0, 8, "clear of bit 7 in a pixel reset", edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("bit 7 cleared in a reset: cfg_irq fell after %0d, write at %0d",
                                                       edge_index, host_ack_edge));
      expect_causes(32'h00, "a clear of bit 7 alone is carried out in a pixel reset");
      clear_causes(32'h02);
      wait_irq(1'b1, 8, "refused clear of bit 1 in a pixel reset", edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("refused clear: cfg_irq rose after edge %0d, write at %0d",
                                                       edge_index, host_ack_edge));
      expect_causes(32'h01, "a refused clear sets the error bit");
      note("irq: clears of bits 0 and 7 alone were carried out, a clear of bit 1 set the error bit and raised cfg_irq");
      pixel_state.in_reset = 1'b0;
      set_resets(1'b1, 1'b0, 1'b1);
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      irq_quiet();
    endtask

    // Pin the end of a BIST run to an exact edge
    // The run was started at a moment when both clocks stood as they did for an earlier run, so it ends at the
    // same edge relative to its start. The model's range must hold that edge.
    function automatic void pin_bist_end(longint end_edge);
      dms_level level;
      level = irq_model.status[CAUSE_BIST_END];
      foreach (level.changes[index]) begin
        if (level.changes[index].value == LEVEL_HIGH && level.changes[index].lo <= end_edge
            && level.changes[index].hi >= end_edge) begin
          level.changes[index].lo = end_edge;
          level.changes[index].hi = end_edge;
          level.changes[index].order_lo = end_edge;
          level.changes[index].order_hi = end_edge;
          return;
        end
      end
      fail($sformatf("bench error: no BIST end in the model's range for edge %0d", end_edge));
    endfunction

    // Write a register so that its acknowledge falls at a given edge
    // Register-file accesses take a fixed number of edges from the request, which a first write measures.
    task automatic write_acknowledged_at(bit [11:0] address, bit [31:0] data, longint ack_edge, int latency);
      wait_for_request_at(cfg_edge_ps(ack_edge - latency) - CFG_PERIOD_PS / 2);
      model_write(address, data);
      check(host_ack_edge == ack_edge, $sformatf("bench error: write to %h acknowledged at edge %0d, aimed at %0d",
                                                 address, host_ack_edge, ack_edge));
    endtask

    // Longest time from a BIST start's request to the check before the next start
    // The run ends up to BIST_CLOCKS clk_pix cycles after the start's acknowledge and bist_end is set up to four
    // edges later. The aimed write is acknowledged up to one edge after that, and six cycles, the BIST read and,
    // from the fourth trial on, a clear and an enable follow. Each access takes its latency and two cycles. The
    // start's request and the aimed write's return add half a cycle each, and the check keeps 10 ns.
    function automatic longint bist_trial_ps(int start_latency, int latency);
      longint edges;
      edges = start_latency + 4 + 1 + 6 + 3 * (latency + 2) + 1;
      return longint'(BIST_CLOCKS) * pix_period_ps() + edges * CFG_PERIOD_PS + 10000;
    endfunction

    // bist_end against a clear and an enable in the cycle of the BIST end
    // Every run is started a whole number of clock repeats after the last, the fewest that hold a run and its
    // checks, so it ends at a known edge, and the clear or the enable is aimed one edge before that, at it, and
    // one edge after it.
    task automatic irq_bist_end_exact();
      longint start_ps;
      longint first_end;
      longint end_edge;
      longint edge_index;
      longint repeats;
      longint spacing_ps;
      longint spacing_edges;
      int latency;
      int start_latency;
      longint start_edge;
      note("irq: BIST ends against a clear and an enable of bist_end");
      set_enables(cause_mask(CAUSE_BIST_END));
      latency = int'(host_ack_edge - host_request_edge);

      // Measure the end of a first run
      start_ps = cfg_negedge_after(100000);
      wait_for_request_at(start_ps);
      bist_start();
      start_edge = host_request_edge;
      start_latency = int'(host_ack_edge - host_request_edge);

      // Space the runs by the fewest clock repeats that hold a run and its checks
      repeats = bist_trial_ps(start_latency, latency) / repeat_ps() + 1;
      spacing_ps = repeats * repeat_ps();
      spacing_edges = spacing_ps / CFG_PERIOD_PS;
      note($sformatf("irq: runs start every %0d ns, k = %0d times the clock repeat of %0d ns, to hold a run and %s",
                     spacing_ps / 1000, repeats, repeat_ps() / 1000,
                     $sformatf("its checks (%0.3f ns)", real'(bist_trial_ps(start_latency, latency)) / 1000.0)));
      wait_irq(1'b1, int'(real'(BIST_CLOCKS) * pix_period_ns / CFG_PERIOD_NS) + 600, "first BIST end", edge_index);
      first_end = edge_index - 1;
      note($sformatf("irq: a BIST run started at edge %0d set bist_end after edge %0d", start_edge, first_end));
      bist_wait_end();

      // Run again and aim at the end
      for (int trial = 0; trial < 6; trial++) begin
        longint target;
        start_ps += spacing_ps;
        end_edge = first_end + (trial + 1) * spacing_edges;
        if (trial >= 3) begin
          clear_causes(cause_mask(CAUSE_BIST_END));
          set_enables(32'd0);
        end
        check(now_ps() < start_ps - 10000, "bench error: no time left before the aligned start");
        wait_for_request_at(start_ps);
        bist_start();
        check(host_request_edge == start_edge + (trial + 1) * spacing_edges, "bench error: BIST start not aligned");
        cfg_cycles(1);
        pin_bist_end(end_edge);
        target = end_edge + ((trial < 3) ? trial - 1 : trial - 4);
        if (trial < 3) begin
          // bist_end already set, cleared one edge before the end, at it, or after it
          check_irq(1'b1, "bist_end pending before the clear");
          write_acknowledged_at(ADDR_STATUS, cause_mask(CAUSE_BIST_END), target, latency);
          cfg_cycles(6);
          case (trial)
            0: check(!irq_after(end_edge) && irq_after(end_edge + 1),
                     "clear one cycle before the end: cfg_irq should fall for exactly one cycle");
            1: check(irq_after(end_edge) && irq_after(end_edge + 1) && irq_after(end_edge + 2),
                     "clear in the cycle of the end: the set wins and cfg_irq stays high");
            default: check(irq_after(end_edge + 1) && !irq_after(end_edge + 2),
                           "clear one cycle after the end: cfg_irq falls one cycle after the clear");
          endcase
          note($sformatf("irq: bist_end cleared at edge %0d, the run ended at %0d: cfg_irq %b%b%b after %0d..%0d",
                         target, end_edge, irq_after(end_edge), irq_after(end_edge + 1), irq_after(end_edge + 2),
                         end_edge, end_edge + 2));
        end else begin
          // Enable written one edge before the end, at it, or after it
          check_irq(1'b0, "no cause enabled before the enable");
          write_acknowledged_at(ADDR_IRQ_ENABLE, cause_mask(CAUSE_BIST_END), target, latency);
          cfg_cycles(6);
          edge_index = (target > end_edge) ? target : end_edge;
          check(!irq_after(edge_index) && irq_after(edge_index + 1),
                $sformatf("enable at edge %0d, end at %0d: cfg_irq should rise after edge %0d", target, end_edge,
                          edge_index + 1));
          note($sformatf("irq: bist_end enabled at edge %0d, the run ended at %0d: cfg_irq rose after edge %0d",
                         target, end_edge, edge_index + 1));
        end
        bist_wait_end();
      end
      irq_quiet();
    endtask

    // Enable of bist_drop written as the cause arrives, inside one BIST run
    task automatic irq_bist_drop_enable_meets();
      longint edge_index;
      note("irq: IRQ_ENABLE written as bist_drop arrives");
      set_enables(32'd0);
      bist_start();
      idle_clocks(20);

      // Enable written as the cause arrives
      for (int offset = -5; offset <= 3; offset++) begin
        set_enables(32'd0);
        clear_causes(cause_mask(CAUSE_BIST_DROP));
        cfg_cycles(4);
        fork
          begin
            idle_clocks((offset < 0) ? -2 * offset : 0);
            cause_bist_drop();
          end
          begin
            idle_clocks((offset > 0) ? 2 * offset : 0);
            set_enables(cause_mask(CAUSE_BIST_DROP));
          end
        join
        wait_irq(1'b1, 20, "bist_drop enabled as it arrives", edge_index);
        edge_index = irq_edge_from(host_ack_edge - 4, 1'b1);
        check(edge_index >= host_ack_edge + 1, "cfg_irq rose before its enable");
        note($sformatf("irq: bist_drop enabled at edge %0d, cfg_irq rose after edge %0d", host_ack_edge, edge_index));
      end
      bist_wait_end();
      irq_quiet();
    endtask

    // One trial of a pixel-domain cause against its clear
    // The clear's request is driven at a given moment, and the offending beat (a bad tlast, or a start of frame
    // during the BIST) comes a given number of clk_pix clocks after it. Gives whether the bit is set after the clear
    // and whether cfg_irq fell meanwhile.
    task automatic meet_trial(int cause, longint request_ps, int offset, output bit kept, output bit dipped);
      stream_plan plan;
      frame_record record;
      int error_slot;
      bit [31:0] status;
      longint error_ps;
      longint play_ps;
      longint ack_edge;
      reg_read(ADDR_STATUS, status);
      if (!status[CAUSE_BIT[cause]]) begin
        if (cause == CAUSE_STREAM_ERROR)
          cause_stream_error();
        else
          cause_bist_drop();
        cfg_cycles(6);
      end
      check_irq(1'b1, $sformatf("%s pending before its clear", cause_name(cause)));
      plan = new();
      record = null;
      if (cause == CAUSE_STREAM_ERROR) begin
        record = stream_error_plan(plan, 4, error_slot);
      end else begin
        plan.idle(4);
        error_slot = plan.size();
        add_ignored_frame(plan, active_width, 2);
        plan.flag(error_slot, CAUSE_BIST_DROP);
      end
      error_ps = ((request_ps + offset * pix_period_ps() + pix_period_ps() - 1) / pix_period_ps()) * pix_period_ps();
      play_ps = error_ps - error_slot * pix_period_ps();
      check(play_ps > now_ps() + 2000, "bench error: no time left before the aligned trial");
      fork
        begin
          wait_until_ps(play_ps - 1000);
          play(plan);
        end
        begin
          wait_for_request_at(request_ps);
          clear_causes(cause_mask(cause));
          ack_edge = host_ack_edge;
        end
      join
      if (record != null)
        close_record(record, 40);
      cfg_cycles(10);
      reg_read(ADDR_STATUS, status);
      kept = status[CAUSE_BIT[cause]];
      dipped = 1'b0;
      for (longint edge_index = ack_edge - 2; edge_index < cfg_edge - 4; edge_index++)
        if (!irq_after(edge_index))
          dipped = 1'b1;
    endtask

    // A pixel-domain cause recurring in the cycle of its clear
    // Trials one clock repeat apart behave alike, so at each place in the repeat the outcome is a function of the
    // offset of the offending beat from the clear's request: the bit stays set from some offset on, found here by
    // bisection. At the first such offset the new flag comes in the clk_pix cycle of the clear, where the set wins
    // and the bit never reads 0, so cfg_irq must not fall. Had the clear won there, the bit would read 0 for one
    // clk_pix cycle at the next offset, which clk_cfg samples only at some phases of the two clocks, so the search
    // runs at six places in the repeat whose clk_pix phases are spread over one period.
    task automatic irq_pixel_meets(int cause);
      localparam int PLACES = 6;
      longint base_ps;
      longint slot_ps [PLACES];
      int low [PLACES];
      int high [PLACES];
      bit high_dipped [PLACES];
      int offset;
      int rounds;
      bit kept;
      bit dipped;
      bit searching;
      longint round_ps;
      longint repeats;
      longint fewest;
      longint most;
      longint phase;
      longint best;
      longint distance;
      longint edge_index;
      set_enables(cause_mask(cause));
      if (cause == CAUSE_STREAM_ERROR)
        cause_stream_error();
      else begin
        bist_start();
        idle_clocks(20);
        cause_bist_drop();
      end
      wait_irq(1'b1, 20, $sformatf("%s before the search", cause_name(cause)), edge_index);
      clear_causes(cause_mask(cause));
      high[0] = int'((host_ack_edge - host_request_edge + 2) * CFG_PERIOD_PS / pix_period_ps()) + 4;
      note($sformatf("irq: %s against its clear, which takes %0d clk_cfg cycles: beats %0d to %0d clk_pix clocks",
                     cause_name(cause), host_ack_edge - host_request_edge + 1, -4, high[0]));
      note($sformatf("irq: searched at %0d places of the clock repeat of %0d ns", PLACES, repeat_ps() / 1000));
      if (cause == CAUSE_BIST_DROP)
        bist_wait_end();

      // Place the trials in the repeat so that their clk_pix phases are spread
      base_ps = cfg_negedge_after(2000000);
      for (int place = 0; place < PLACES; place++) begin
        best = -1;
        for (int step = 0; step < 60; step++) begin
          phase = (2000000 + place * 6000000 + step * CFG_PERIOD_PS) % pix_period_ps();
          distance = phase - place * pix_period_ps() / PLACES;
          if (distance < 0)
            distance = -distance;
          if (best < 0 || distance < best) begin
            best = distance;
            slot_ps[place] = 2000000 + place * 6000000 + step * CFG_PERIOD_PS;
          end
        end
        low[place] = -4;
        high[place] = high[0];
        high_dipped[place] = 1'b0;
      end

      // Bisect at every place in each round
      // A round starts at the first point of the clock repeat at least 10 ns after the last round ends. A round
      // outlasts one repeat where a BIST run is longer than the repeat, or where the repeat is a few clocks long.
      rounds = 0;
      round_ps = base_ps;
      fewest = NEVER;
      most = 0;
      searching = 1'b1;
      while (searching) begin
        if (rounds > 0) begin
          repeats = (now_ps() + 10000 - round_ps) / repeat_ps() + 1;
          round_ps += repeats * repeat_ps();
          fewest = (repeats < fewest) ? repeats : fewest;
          most = (repeats > most) ? repeats : most;
        end
        if (cause == CAUSE_BIST_DROP) begin
          wait_for_request_at(round_ps);
          bist_start();
        end
        searching = 1'b0;
        for (int place = 0; place < PLACES; place++) begin
          if (rounds == 0)
            offset = low[place];
          else if (rounds == 1)
            offset = high[place];
          else if (high[place] - low[place] > 1)
            offset = (low[place] + high[place]) / 2;
          else
            continue;
          meet_trial(cause, round_ps + slot_ps[place], offset, kept, dipped);
          if (rounds == 0)
            check(!kept, $sformatf("%s: an offending beat %0d clocks before the clear's request survived it",
                                   cause_name(cause), -offset));
          else if (rounds == 1)
            check(kept, $sformatf("%s: an offending beat %0d clocks after the clear's request was lost",
                                  cause_name(cause), offset));
          if (kept) begin
            high[place] = offset;
            high_dipped[place] = dipped;
          end else begin
            low[place] = offset;
          end
          if (high[place] - low[place] > 1)
            searching = 1'b1;
        end
        if (rounds < 2)
          searching = 1'b1;
        if (cause == CAUSE_BIST_DROP)
          bist_wait_end();
        rounds++;
      end

      // The first offset that keeps the bit must not let cfg_irq fall
      for (int place = 0; place < PLACES; place++) begin
        check(!high_dipped[place], $sformatf("%s: cfg_irq fell with the first beat that keeps the bit, %0d clocks %s",
                                             cause_name(cause), high[place], "after the request: the clear won"));
        note($sformatf("irq: %s at clk_pix phase %0d ps: kept from a beat %0d clocks after the request, cfg_irq %s",
                       cause_name(cause), slot_ps[place] % pix_period_ps(), high[place],
                       choose(high_dipped[place], "fell", "stayed high")));
      end
      note($sformatf("irq: %s against its clear searched in %0d rounds, %0d to %0d ns apart (k = %0d to %0d)",
                     cause_name(cause), rounds, fewest * repeat_ps() / 1000, most * repeat_ps() / 1000, fewest,
                     most));
      irq_quiet();
    endtask

    // Enable of stream_error written as the cause arrives
    task automatic irq_stream_enable_meets();
      stream_plan plan;
      frame_record record;
      int error_slot;
      longint edge_index;
      note("irq: IRQ_ENABLE written as stream_error arrives");
      for (int offset = 0; offset < 8; offset++) begin
        set_enables(32'd0);
        clear_causes(cause_mask(CAUSE_STREAM_ERROR));
        cfg_cycles(4);
        plan = new();
        record = stream_error_plan(plan, 0, error_slot);
        fork
          play(plan);
          begin
            idle_clocks(error_slot - 8 + 2 * offset);
            set_enables(cause_mask(CAUSE_STREAM_ERROR));
          end
        join
        close_record(record, 40);
        wait_irq(1'b1, 20, "stream_error enabled as it arrives", edge_index);
        edge_index = irq_edge_from(host_ack_edge - 4, 1'b1);
        check(edge_index >= host_ack_edge + 1, "cfg_irq rose before its enable");
        note($sformatf("irq: stream_error enabled at edge %0d, cfg_irq rose after edge %0d, %s", host_ack_edge,
                       edge_index, choose(edge_index == host_ack_edge + 1, "one cycle after the enable",
                                          "one cycle after the bit")));
      end
      irq_quiet();
    endtask

    // BIST end during a configuration reset, and a run that ended before one
    // The result stays in BIST and bist_end is set at the fifth edge after the release, but IRQ_ENABLE is 0 then,
    // so cfg_irq rises only once bist_end is enabled.
    task automatic irq_bist_end_in_config_reset();
      bit [31:0] data;
      longint edge_index;
      longint end_ps;
      note("irq: BIST end during a configuration reset");
      set_enables(cause_mask(CAUSE_BIST_END));
      bist_start();
      end_ps = bist_started_ps + longint'(BIST_CLOCKS) * pix_period_ps();
      wait_until_ps(end_ps - 1500000);
      reset_config(3000.0);
      after_config_reset_irq();
      check_irq(1'b0, "after a configuration reset");
      cfg_cycles(2);
      expect_causes(cause_mask(CAUSE_BIST_END), "bist_end after a BIST end during a configuration reset");
      reg_read(ADDR_BIST, data);
      check(data == (1 << BIST_DONE), $sformatf("BIST %h after a run that ended during a configuration reset", data));
      bist_wait_end();
      check_irq(1'b0, "bist_end pending with IRQ_ENABLE cleared by the reset");
      set_enables(cause_mask(CAUSE_BIST_END));
      wait_irq(1'b1, 8, "bist_end enabled after the reset", edge_index);
      check(edge_index == host_ack_edge + 1, "bist_end enabled after the reset: cfg_irq not one cycle after the write");
      note("irq: the run ended in the reset, bist_end was set after it, cfg_irq rose once bist_end was enabled");
      clear_causes(cause_mask(CAUSE_BIST_END));
      check_clear_fall(CAUSE_BIST_END, host_ack_edge, "bist_end after a configuration reset");

      // A run that ended before the reset is reported once more
      note("irq: configuration reset after a BIST end reports it once more");
      reset_config(RESET_MINIMUM_NS);
      after_config_reset_irq();
      cfg_cycles(2);
      expect_causes(cause_mask(CAUSE_BIST_END), "bist_end after a configuration reset with BIST.done set");
      set_enables(cause_mask(CAUSE_BIST_END));
      wait_irq(1'b1, 8, "bist_end reported again", edge_index);
      irq_quiet();
    endtask

    // Registers read back after a configuration reset, then restored; STATUS is left to the monitor
    task automatic after_config_reset_irq();
      regs.reset();
      expect_read(ADDR_MODE, 32'd0, "MODE after a configuration reset");
      expect_read(ADDR_WIDTH, 32'(WIDTH_RESET), "WIDTH after a configuration reset");
      expect_read(ADDR_LAST_LINE, 32'(LAST_LINE_RESET), "LAST_LINE after a configuration reset");
      expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a configuration reset");
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
      model_write(ADDR_WIDTH, 32'(active_width));
      model_write(ADDR_LAST_LINE, 32'(active_last_line));
    endtask

    // IRQ_ENABLE and STATUS with no cause pending
    task automatic irq_registers();
      note("irq: IRQ_ENABLE with no cause pending, cfg_irq stays low");
      expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
      expect_causes(32'd0, "no cause after reset");
      for (int position = 0; position < 32; position++) begin
        set_enables(32'd1 << position);
        expect_read(ADDR_IRQ_ENABLE, (32'd1 << position) & IRQ_ENABLE_MASK, $sformatf("IRQ_ENABLE bit %0d", position));
      end
      set_enables(32'hFFFF_FFFF);
      expect_read(ADDR_IRQ_ENABLE, IRQ_ENABLE_MASK, "IRQ_ENABLE all ones");
      clear_causes(32'hFFFF_FFFF);
      cfg_cycles(6);
      check_irq(1'b0, "every enable set, no cause pending");
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "STATUS after clearing nothing");
      set_enables(32'd0);
    endtask

    // Idle bit of revision 0x03

    // Read STATUS and compare the idle bit
    task automatic expect_idle(bit value, string what);
      bit [31:0] status;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_IDLE] !== value)
        fail($sformatf("%s: STATUS.idle is %b, expected %b (STATUS %h)", what, status[STATUS_IDLE], value, status));
    endtask

    // Read STATUS and check that no access was refused
    task automatic expect_no_error(string what);
      bit [31:0] status;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ERROR] !== 1'b0)
        fail($sformatf("%s: STATUS.error is set (STATUS %h)", what, status));
    endtask

    // cfg_irq rises that the monitor saw after edges first to last
    function automatic int irq_rises(longint first, longint last);
      int count;
      count = 0;
      for (longint index = first; index <= last; index++)
        if (irq_sample.exists(index) && irq_sample.exists(index - 1) && irq_sample[index] && !irq_sample[index - 1])
          count++;
      return count;
    endfunction

    // Start the checks that post every idle set themselves
    // The pixel domain must be idle and configured. The bit is cleared once the open windows have closed, so that
    // the model knows it from then on.
    task automatic idle_exact_begin();
      wait_status(1 << STATUS_BUSY | 1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET | 1 << STATUS_SWAP_PENDING,
                  1 << STATUS_CONFIGURED, 50, "idle pixel domain");
      cfg_cycles(IDLE_SETTLE_EDGES + 2);
      clear_causes(cause_mask(CAUSE_IDLE));
      idle_exact = 1'b1;
      cfg_cycles(2);
      check(irq_model.status[CAUSE_IDLE].at(cfg_edge) == LEVEL_LOW,
            $sformatf("bench error: idle bit open after its clear at edge %0d: %s", host_ack_edge,
                      irq_model.status[CAUSE_IDLE].text()));
      expect_idle(1'b0, "idle bit cleared");
    endtask

    task automatic idle_exact_end();
      idle_exact = 1'b0;
    endtask

    // Clear the idle bit with each cfg_irq rise for a number of cycles, and count the clears
    // Only idle is enabled, so each set raises cfg_irq once.
    task automatic idle_service(int cycles, inout int sets);
      longint stop;
      stop = cfg_edge + cycles;
      while (cfg_edge < stop) begin
        @(negedge clk_cfg);
        if (cfg_irq === 1'b1) begin
          clear_causes(cause_mask(CAUSE_IDLE));
          sets++;
        end
      end
    endtask

    // Time of the clk_pix edge at which busy falls after a played frame
    function automatic longint idle_fall_ps(frame_record record);
      int last_slot;
      last_slot = record.beat_slot[record.frame.beat_count() - 1];
      return record.start_ps + pix_half_ps + longint'(last_slot + idle_after_last_beat(record.frame.width))
             * pix_period_ps();
    endfunction

    // One frame on the active settings whose end sets the bit; gives the time at which busy falls and the first
    // clk_cfg edge after it
    task automatic idle_frame(string name, output longint first, output longint fall_ps);
      stream_plan plan;
      frame_record record;
      plan = new();
      record = expect_frame(name, active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      plan.idle_end(record.beat_slot[record.frame.beat_count() - 1], idle_after_last_beat(active_width),
                    idle_after_last_beat(active_width), LEVEL_HIGH);
      play(plan);
      wait_outputs(20000, name);
      fall_ps = idle_fall_ps(record);
      first = cfg_edge_after(fall_ps);
      wait (cfg_edge > first + 4);
    endtask

    // Pin an idle set to an exact edge, as pin_bist_end does for bist_end
    function automatic void pin_idle_set(longint set_edge);
      dms_level level;
      level = irq_model.status[CAUSE_IDLE];
      foreach (level.changes[index]) begin
        if (level.changes[index].value == LEVEL_HIGH && level.changes[index].lo <= set_edge
            && level.changes[index].hi >= set_edge) begin
          level.changes[index].lo = set_edge;
          level.changes[index].hi = set_edge;
          level.changes[index].order_lo = set_edge;
          level.changes[index].order_hi = set_edge;
          return;
        end
      end
      fail($sformatf("bench error: no idle set in the model's range for edge %0d", set_edge));
    endfunction

    // The set, its enable and its clear, and cfg_irq, after frames, a commit and a BIST run
    task automatic irq_idle_events();
      longint edge_index;
      longint first;
      longint fall_ps;
      longint rise_edge;
      longint start_edge;
      longint run_ps;
      int sets;
      stream_plan plan;
      frame_record record;
      int error_slot;
      note("irq: STATUS.idle set by a frame end while configured, with and without its enable");
      idle_exact_begin();

      // Without its enable, the other four set
      set_enables(CAUSES_02_MASK);
      idle_frame("frame that ends in an idle spell", first, fall_ps);
      cfg_cycles(4);
      check_irq(1'b0, "idle without its enable");
      expect_idle(1'b1, "idle after a frame");
      expect_causes(32'd0, "a frame end sets no other cause");

      // Enable it while pending, disable it, enable it alone and clear it
      set_enables(CAUSES_02_MASK | cause_mask(CAUSE_IDLE));
      wait_irq(1'b1, 8, "idle enabled while pending", edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("idle enabled: cfg_irq rose after edge %0d, enable at %0d",
                                                       edge_index, host_ack_edge));
      set_enables(CAUSES_02_MASK);
      wait_irq(1'b0, 8, "idle disabled while pending", edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("idle disabled: cfg_irq fell after edge %0d, write at %0d",
                                                       edge_index, host_ack_edge));
      set_enables(cause_mask(CAUSE_IDLE));
      cfg_cycles(3);
      check_irq(1'b1, "idle enabled alone while pending");
      clear_causes(cause_mask(CAUSE_IDLE));
      check_clear_fall(CAUSE_IDLE, host_ack_edge, "idle");
      expect_idle(1'b0, "idle after its clear");
      note("irq: idle enabled while pending raised cfg_irq one cycle after the write, and its clear let it fall");

      // cfg_irq after the edge at which busy falls: the bit after two edges, or three where the first comes within a
      // pixel period of the fall, and cfg_irq one cycle later
      start_edge = cfg_edge;
      idle_frame("frame whose idle raises cfg_irq", first, fall_ps);
      rise_edge = irq_edge_from(start_edge, 1'b1);
      check(rise_edge >= idle_set_edge(fall_ps, 1'b0) + 1 && rise_edge <= idle_set_edge(fall_ps, 1'b1) + 1,
            $sformatf("idle: cfg_irq rose after edge %0d, busy fell %0d ps before edge %0d", rise_edge,
                      cfg_edge_ps(first) - fall_ps, first));
      check(irq_rises(start_edge, cfg_edge - 1) == 1, "idle: cfg_irq rose more than once after one frame");
      note($sformatf("irq: busy fell %0d clocks after the frame's last beat, %0d ps before edge %0d; cfg_irq rose %s",
                     idle_after_last_beat(active_width), cfg_edge_ps(first) - fall_ps, first,
                     $sformatf("after edge %0d", rise_edge)));
      clear_causes(cause_mask(CAUSE_IDLE));
      check_clear_fall(CAUSE_IDLE, host_ack_edge, "idle after a frame");

      // A commit while idle
      // The set lands in the pixel domain before the APPLY's acknowledge, and the commit's busy spell ends a few
      // clk_pix clocks later, so the bit is set within a few cycles after the acknowledge.
      note("irq: a commit at idle sets idle once");
      start_edge = cfg_edge;
      irq_model.idle_set(cfg_edge + 1, IDLE_OPEN_END, LEVEL_HIGH);
      model_write(ADDR_APPLY, 32'd0);
      idle_settle(host_ack_edge + 12);
      wait_commit("commit at idle");
      wait (cfg_edge > host_ack_edge + 16);
      check(irq_rises(start_edge, cfg_edge - 1) == 1, $sformatf("commit at idle: cfg_irq rose %0d times",
                                                                irq_rises(start_edge, cfg_edge - 1)));
      expect_idle(1'b1, "idle after a commit");
      clear_causes(cause_mask(CAUSE_IDLE));
      check_clear_fall(CAUSE_IDLE, host_ack_edge, "idle after a commit");

      // Beats without a start of frame, a refused access and a map access set nothing
      note("irq: beats without a start of frame, a refused access and a map access leave idle clear");
      start_edge = cfg_edge;
      plan = new();
      begin
        slot_t beat;
        beat = '{valid: 1'b1, user: 1'b0, last: 1'b0, data: 24'h123456};
        for (int index = 0; index < 40; index++)
          plan.slot.push_back(beat);
      end
      play(plan);
      cause_error();
      model_write(ADDR_MAP + 12'd40, bank_word[1 - active_bank][40] ^ 32'h0F0F_0F0F);
      bank_word[1 - active_bank][40] ^= 32'h0F0F_0F0F;
      bank_known[1 - active_bank][40] = 1'b1;
      cfg_cycles(20);
      check(irq_rises(start_edge, cfg_edge - 1) == 0, "idle set by beats without a start of frame or an access");
      expect_idle(1'b0, "idle after beats without a start of frame");
      clear_causes(cause_mask(CAUSE_ERROR));
      regs.error = 1'b0;

      // A dropped frame
      // The interface document gives no time for the pixel domain to go idle after a drop, so the bench allows
      // 40 clk_pix clocks.
      note("irq: a dropped frame sets idle once");
      start_edge = cfg_edge;
      plan = new();
      record = expect_frame("frame dropped by an early tlast", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 40);
      error_slot = record.beat_slot[active_width / 2 + 3];
      plan.slot[error_slot].last = 1'b1;
      plan.flag(error_slot, CAUSE_STREAM_ERROR);
      expect_cut(record, error_slot);
      plan.idle_end(error_slot, 1, 40, LEVEL_HIGH);
      play(plan);
      close_record(record, 40);
      cfg_cycles(12);
      check(irq_rises(start_edge, cfg_edge - 1) == 1, $sformatf("dropped frame: cfg_irq rose %0d times",
                                                                irq_rises(start_edge, cfg_edge - 1)));
      expect_idle(1'b1, "idle after a dropped frame");
      expect_causes(cause_mask(CAUSE_STREAM_ERROR), "stream error of the dropped frame");
      clear_causes(cause_mask(CAUSE_IDLE) | cause_mask(CAUSE_STREAM_ERROR));
      cfg_cycles(6);
      check_irq(1'b0, "after clearing the drop's causes");

      // A BIST run: busy stays 0 while it runs, and the refetch after it sets the bit once
      // The run ends BIST_CLOCKS clk_pix cycles after the start takes effect, between its request and its
      // acknowledge.
      note("irq: a BIST run sets idle once, after its end");
      start_edge = cfg_edge;
      run_ps = longint'(BIST_CLOCKS) * pix_period_ps();
      bist_start();
      irq_model.idle_set(cfg_edge_after(cfg_edge_ps(host_request_edge) - CFG_PERIOD_PS + run_ps) + 2,
                         cfg_edge_after(cfg_edge_ps(host_ack_edge) + run_ps + 12 * pix_period_ps()) + 3);
      wait_until_ps(bist_started_ps + run_ps / 2);
      expect_idle(1'b0, "idle in the middle of a BIST run");
      check_irq(1'b0, "idle in the middle of a BIST run");
      bist_wait_end();
      cfg_cycles(12);
      check(irq_rises(start_edge, cfg_edge - 1) == 1, $sformatf("BIST run: cfg_irq rose %0d times",
                                                                irq_rises(start_edge, cfg_edge - 1)));
      expect_idle(1'b1, "idle after a BIST run");
      clear_causes(cause_mask(CAUSE_IDLE) | cause_mask(CAUSE_BIST_END));
      cfg_cycles(6);
      check_irq(1'b0, "after clearing the BIST run's causes");
      set_enables(32'd0);
      idle_exact_end();
      load_map(sensor_map(6, 16, 4, 0), 2, 16, 1, 1'b0);
    endtask

    // A clear and an enable of idle in the cycle of its set
    // Every frame is played a whole number of clock repeats after the first, so busy falls at the same phase of
    // clk_cfg and the bit is set at a known edge. The clear or the enable is aimed one edge before that, at it, and
    // one edge after it.
    task automatic irq_idle_meets();
      stream_plan plan;
      frame_record record;
      longint start_ps;
      longint spacing_ps;
      longint spacing_edges;
      longint first_set;
      longint set_edge;
      longint target;
      longint edge_index;
      longint start_edge;
      int latency;
      note("irq: clears and enables of idle in the cycles around its set");
      idle_exact_begin();
      set_enables(cause_mask(CAUSE_IDLE));
      latency = int'(host_ack_edge - host_request_edge);
      spacing_ps = (8000000 / repeat_ps() + 1) * repeat_ps();
      spacing_edges = spacing_ps / CFG_PERIOD_PS;
      start_ps = cfg_negedge_after(100000);
      first_set = 0;
      for (int trial = -1; trial < 6; trial++) begin
        if (trial >= 3) begin
          clear_causes(cause_mask(CAUSE_IDLE));
          set_enables(32'd0);
        end
        check(now_ps() < start_ps - 2000, "bench error: no time left before the aligned frame");
        plan = new();
        record = expect_frame($sformatf("aligned frame %0d", trial + 1), active_frame(TEXTURE_RANDOM), active_map());
        add_frame(plan, record, 0);
        plan.idle_end(record.beat_slot[record.frame.beat_count() - 1], idle_after_last_beat(active_width),
                      idle_after_last_beat(active_width), LEVEL_HIGH);
        start_edge = cfg_edge;
        wait_until_ps(start_ps);
        set_edge = first_set + (trial + 1) * spacing_edges;
        target = set_edge + trial % 3 - 1;
        fork
          play(plan);
          begin
            if (trial >= 0) begin
              wait (plan.idle_first.size() == 1);
              pin_idle_set(set_edge);
              if (trial < 3) begin
                check_irq(1'b1, "idle pending before the aimed clear");
                write_acknowledged_at(ADDR_STATUS, cause_mask(CAUSE_IDLE), target, latency);
              end else begin
                check_irq(1'b0, "no cause enabled before the aimed enable");
                write_acknowledged_at(ADDR_IRQ_ENABLE, cause_mask(CAUSE_IDLE), target, latency);
              end
            end
          end
        join
        wait_outputs(20000, "aligned frame");
        wait (cfg_edge > cfg_edge_after(idle_fall_ps(record)) + 10);
        if (trial < 0) begin
          first_set = irq_edge_from(start_edge, 1'b1) - 1;
          note($sformatf("irq: frames every %0d ns (k = %0d clock repeats of %0d ns); the first set idle at edge %0d",
                         spacing_ps / 1000, spacing_ps / repeat_ps(), repeat_ps() / 1000, first_set));
        end else if (trial < 3) begin
          case (trial)
            0: check(!irq_after(set_edge) && irq_after(set_edge + 1),
                     "idle cleared one cycle before its set: cfg_irq should fall for exactly one cycle");
            1: check(irq_after(set_edge) && irq_after(set_edge + 1) && irq_after(set_edge + 2),
                     "idle cleared in the cycle of its set: the set wins and cfg_irq stays high");
            default: check(irq_after(set_edge + 1) && !irq_after(set_edge + 2),
                           "idle cleared one cycle after its set: cfg_irq falls one cycle after the clear");
          endcase
          note($sformatf("irq: idle cleared at edge %0d, set at %0d: cfg_irq %b%b%b after %0d..%0d", target, set_edge,
                         irq_after(set_edge), irq_after(set_edge + 1), irq_after(set_edge + 2), set_edge,
                         set_edge + 2));
        end else begin
          edge_index = (target > set_edge) ? target : set_edge;
          check(!irq_after(edge_index) && irq_after(edge_index + 1),
                $sformatf("idle enabled at edge %0d, set at %0d: cfg_irq should rise after edge %0d", target, set_edge,
                          edge_index + 1));
          note($sformatf("irq: idle enabled at edge %0d, set at %0d: cfg_irq rose after edge %0d", target, set_edge,
                         edge_index + 1));
        end
        start_ps += spacing_ps;
      end
      clear_causes(cause_mask(CAUSE_IDLE));
      set_enables(32'd0);
      idle_exact_end();
    endtask

    // A clear of idle during a pixel reset, then one set after the release
    task automatic irq_idle_pixel_reset();
      longint edge_index;
      longint first;
      longint fall_ps;
      int sets;
      note("irq: a clear of idle during a pixel reset is carried out, and the release sets idle once");
      set_enables(cause_mask(CAUSE_IDLE));
      good_frame("frame before the pixel reset", TEXTURE_RANDOM, 60);
      wait_irq(1'b1, 200, "idle before the pixel reset", edge_index);
      fall_ps = now_ps();
      set_resets(1'b1, 1'b0, 1'b0);
      wait_status(1 << STATUS_PIX_RESET, 1 << STATUS_PIX_RESET, 20, "pixel reset seen");
      pixel_state.in_reset = 1'b1;

      // A write that also clears bit 1 is refused and clears nothing
      model_write(ADDR_STATUS, cause_mask(CAUSE_IDLE) | cause_mask(CAUSE_STREAM_ERROR));
      cfg_cycles(3);
      check_irq(1'b1, "idle after a refused clear in a pixel reset");
      expect_idle(1'b1, "idle after a refused clear in a pixel reset");
      check_error("refused clear of bits 1 and 8 in a pixel reset");
      pixel_state.in_reset = 1'b0;
      clear_causes(cause_mask(CAUSE_IDLE));
      wait_irq(1'b0, 8, "idle cleared in a pixel reset", edge_index);
      check(edge_index == host_ack_edge + 1, $sformatf("idle cleared in a pixel reset: cfg_irq fell after %0d, write at %0d",
                                                       edge_index, host_ack_edge));
      expect_idle(1'b0, "idle cleared in a pixel reset");
      expect_no_error("idle cleared in a pixel reset");
      wait_until_ps(fall_ps + longint'(RESET_MINIMUM_NS * 1000.0));
      first = cfg_edge;
      set_resets(1'b1, 1'b0, 1'b1);
      sets = 0;
      idle_service(150, sets);
      check(sets == 1 && irq_rises(first, cfg_edge - 1) == 1,
            $sformatf("pixel reset: %0d idle sets and %0d cfg_irq rises after the release, expected one each", sets,
                      irq_rises(first, cfg_edge - 1)));
      note($sformatf("irq: pixel reset: %0d idle set and %0d cfg_irq rise after the release", sets,
                     irq_rises(first, cfg_edge - 1)));
      set_enables(32'd0);
    endtask

    // The idle bit after each reset and after both, in mid-frame and in each release order (design review, MO-1)
    // Kinds: 0 pixel reset, 1 configuration reset, 2 both released together, 3 both with the configuration reset
    // released first, 4 both with the pixel reset released first, 5 configuration reset with the pixel domain idle.
    // The enable is the first access after a configuration reset, held through it so that it is taken in the first
    // cycle that takes a request, and a STATUS read is the first access after a pixel reset alone.
    task automatic idle_reset_case(int kind);
      stream_plan plan;
      frame_record record;
      bit [31:0] data;
      bit pixel;
      bit configuration;
      bit acknowledged;
      longint first;
      longint fall_ps;
      longint release_edge;
      longint ack_edge;
      real gap_ns;
      int sets;
      int rises;
      string name;
      pixel = kind != 1 && kind != 5;
      configuration = kind != 0;
      gap_ns = real'(random_range(100, 600));
      case (kind)
        0: name = "pixel reset";
        1: name = "configuration reset";
        2: name = "two resets released together";
        3: name = $sformatf("two resets, configuration released %0.0f ns first", gap_ns);
        4: name = $sformatf("two resets, pixel released %0.0f ns first", gap_ns);
        default: name = "configuration reset with the pixel domain idle";
      endcase
      note($sformatf("resets: idle after the %s%s", name, (kind == 5) ? "" : " in mid-frame"));

      // Start with idle clear and enabled, or pending where the configuration reset alone must clear it
      set_enables(cause_mask(CAUSE_IDLE));
      wait_status(1 << STATUS_BUSY | 1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "idle pixel domain before the reset");
      cfg_cycles(4);
      if (kind == 5) begin
        check_irq(1'b1, "idle pending before the configuration reset");
      end else begin
        clear_causes(cause_mask(CAUSE_IDLE));
        cfg_cycles(4);
        check_irq(1'b0, "idle cleared before the reset");
      end
      plan = new();
      record = expect_frame($sformatf("frame across a %s", name), active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      if (kind == 5)
        void'(records.pop_back());
      sets = 0;
      fork
        if (kind != 5)
          play(plan);
        begin
          if (kind != 5)
            idle_clocks(record.line_period * 3 + random_range(0, 9));
          #(real'(random_range(100, 8000)) / 1000.0);
          if (pixel) begin
            record.max_count = beats_triggered_by(record, pix_cycle - record.start_cycle + 2);
            record.min_count = (kind == 0) ? beats_triggered_by(record, pix_cycle - record.start_cycle
                                                                - PIPELINE_CLOCKS - 3) : 0;
          end
          fall_ps = now_ps();
          set_resets(pixel, configuration, 1'b0);
          if (configuration) begin
            // Hold the enable through the configuration reset
            host_active = 1'b1;
            fork
              begin
                #(RESET_MINIMUM_NS);
                case (kind)
                  3: begin
                    set_resets(1'b0, 1'b1, 1'b1);
                    #(gap_ns);
                    set_resets(1'b1, 1'b0, 1'b1);
                  end
                  4: begin
                    set_resets(1'b1, 1'b0, 1'b1);
                    #(gap_ns);
                    set_resets(1'b0, 1'b1, 1'b1);
                  end
                  default: set_resets(pixel, 1'b1, 1'b1);
                endcase
              end
              begin
                cfg_cycles(3);
                cfg_req = 1'b1;
                -> input_update;
                cfg_we = 1'b1;
                -> input_update;
                cfg_addr = ADDR_IRQ_ENABLE;
                -> input_update;
                cfg_wdata = cause_mask(CAUSE_IDLE);
                -> input_update;
                wait (rst_cfg_n === 1'b1);
                release_edge = cfg_edge_after(now_ps());
                acknowledged = 1'b0;
                for (int cycle = 0; cycle < 40 && !acknowledged; cycle++) begin
                  @(negedge clk_cfg);
                  if (cfg_ack === 1'b1) begin
                    acknowledged = 1'b1;
                    ack_edge = cfg_edge;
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
                check(acknowledged && ack_edge == release_edge + 2,
                      $sformatf("%s: enable held through the reset acknowledged %b at edge %0d, release edge %0d", name,
                                acknowledged, ack_edge, release_edge));
              end
            join
            host_active = 1'b0;
            first = release_edge;
            if (kind == 3) begin
              wait (rst_pix_n === 1'b1);
              reg_read(ADDR_STATUS, data);
            end
          end else begin
            // A clear of idle alone needs no pixel domain, then a STATUS read right after the release
            wait_status(1 << STATUS_PIX_RESET, 1 << STATUS_PIX_RESET, 20, "pixel reset seen");
            clear_causes(cause_mask(CAUSE_IDLE));
            expect_no_error("idle cleared in a pixel reset");
            wait_until_ps(fall_ps + longint'(RESET_MINIMUM_NS * 1000.0));
            set_resets(1'b1, 1'b0, 1'b1);
            first = cfg_edge;
            reg_read(ADDR_STATUS, data);
          end
          expect_read(ADDR_IRQ_ENABLE, cause_mask(CAUSE_IDLE), $sformatf("IRQ_ENABLE after the %s", name));
          idle_service(160, sets);
        end
      join
      if (kind == 1)
        wait_outputs(20000, name);
      else if (kind != 5)
        close_record(record, 20);
      cfg_cycles(8);
      rises = irq_rises(first, cfg_edge - 1);
      check(sets == ((kind == 5) ? 0 : 1) && rises == sets,
            $sformatf("%s: %0d idle sets and %0d cfg_irq rises, expected %0d of each", name, sets, rises,
                      (kind == 5) ? 0 : 1));
      note($sformatf("resets: %s: %0d idle set and %0d cfg_irq rise", name, sets, rises));
      expect_idle(1'b0, $sformatf("idle served after the %s", name));
      expect_no_error($sformatf("%s", name));

      // Restore the settings
      if (configuration) begin
        regs.reset();
        if (pixel) begin
          forget_settings();
          wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                      "configured after both resets");
          load_map(sensor_map(6, 16, 4, 0), 6, 16, 5, 1'b0);
        end else begin
          model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
          model_write(ADDR_WIDTH, 32'(active_width));
          model_write(ADDR_LAST_LINE, 32'(active_last_line));
        end
      end
      set_enables(32'd0);
      good_frame($sformatf("frame after the %s", name), TEXTURE_RANDOM, 60);
    endtask

    task automatic idle_resets();
      for (int kind = 0; kind < 6; kind++)
        idle_reset_case(kind);
    endtask

    // Frames at one vertical blanking with idle enabled (design review, MO-2)
    // A frame end sets idle when the next start of frame comes at least the report blanking after its last beat, and
    // never up to the quiet blanking; in between the set is left open. The bit is cleared after each set.
    task automatic idle_series(int blank, int frames);
      stream_plan plan;
      frame_record record;
      int certain;
      int open_sets;
      int rises;
      int last_slot;
      int cleared;
      longint first;
      string what;
      what = $sformatf("%0d x %0d %s at blanking %0d", active_width, active_last_line + 1,
                       choose(active_binned, "binned", "full"), blank);
      plan = new();
      certain = 0;
      open_sets = 0;
      for (int index = 0; index < frames; index++) begin
        record = expect_frame($sformatf("%s, frame %0d", what, index), active_frame(TEXTURE_RANDOM), active_map());
        add_frame(plan, record, (index < frames - 1) ? blank - 1 : 0);
        last_slot = record.beat_slot[record.frame.beat_count() - 1];
        if (index == frames - 1 || blank >= idle_report_blanking(active_width)) begin
          plan.idle_end(last_slot, idle_after_last_beat(active_width), idle_after_last_beat(active_width), LEVEL_HIGH);
          certain++;
        end else if (blank > idle_quiet_blanking(active_width)) begin
          plan.idle_end(last_slot, idle_after_last_beat(active_width), idle_after_last_beat(active_width), LEVEL_OPEN);
          open_sets++;
        end
      end
      first = cfg_edge;
      cleared = 0;
      fork
        play(plan);
        begin
          // Clear the bit two cycles after each posted set
          wait (plan.idle_first.size() == plan.idle_slot.size());
          foreach (plan.idle_first[index]) begin
            wait (cfg_edge > plan.idle_first[index] + 5);
            @(negedge clk_cfg);
            if (cfg_irq === 1'b1) begin
              clear_causes(cause_mask(CAUSE_IDLE));
              cleared++;
            end
          end
        end
      join
      wait_outputs(40000, what);
      cfg_cycles(6);
      rises = irq_rises(first, cfg_edge - 1);
      check(rises >= certain && rises <= certain + open_sets && cleared == rises,
            $sformatf("%s: cfg_irq rose %0d times, expected %0d to %0d", what, rises, certain, certain + open_sets));
      note($sformatf("borders: %s: %0d idle sets over %0d frames (%0d certain, %0d open)", what, rises, frames,
                     certain, open_sets));
      check_irq(1'b0, "idle served after the frames");
    endtask

    // Frames at, below and above the blanking from which every frame end is reported
    task automatic idle_blanking(int width, int last_line, bit binned, bit sweep);
      int blank;
      configure(width, last_line, binned);
      note($sformatf("borders: idle across the vertical blanking, %0d wide: minimum %0d, quiet to %0d, reported from %0d",
                     width, minimum_vertical_blank(width), idle_quiet_blanking(width), idle_report_blanking(width)));
      idle_exact_begin();
      set_enables(cause_mask(CAUSE_IDLE));
      idle_series(minimum_vertical_blank(width), 3);
      if (sweep) begin
        for (blank = minimum_vertical_blank(width) + 1; blank <= idle_report_blanking(width) + 1; blank++)
          idle_series(blank, 3);
      end else begin
        idle_series(idle_quiet_blanking(width), 3);
        idle_series(idle_report_blanking(width), 3);
      end
      set_enables(32'd0);
      idle_exact_end();
    endtask

    task automatic test_irq();
      load_map(sensor_map(6, 16, 4, 0), 6, 16, 5, 1'b0);
      irq_registers();
      for (int cause = 0; cause < CAUSE_IDLE; cause++)
        irq_cause_alone(cause);
      irq_clear_orders();
      irq_clear_in_pixel_reset();
      irq_bist_end_exact();
      irq_pixel_meets(CAUSE_STREAM_ERROR);
      irq_pixel_meets(CAUSE_BIST_DROP);
      irq_stream_enable_meets();
      irq_bist_drop_enable_meets();
      irq_bist_end_in_config_reset();
      configure(16, 1, 1'b0);
      irq_idle_events();
      irq_idle_meets();
      irq_idle_pixel_reset();
      good_frame("frame after the interrupt checks", TEXTURE_RANDOM, 60);
      expect_status(STATUS_MASK, 1 << STATUS_CONFIGURED, "status at the end");
      check_irq(1'b0, "at the end");
    endtask

    // Register traffic that needs no pixel domain, until stop_traffic
    // Accesses cut by a configuration reset get no acknowledge, and the traffic waits for the release.
    task automatic local_traffic();
      bit [31:0] data;
      bit acknowledged;
      int step;
      step = 0;
      while (!stop_traffic) begin
        case (step % 3)
          0: cfg_access(1'b0, ADDR_STATUS, '0, data, acknowledged);
          1: cfg_access(1'b0, ADDR_IRQ_ENABLE, '0, data, acknowledged);
          default: begin
            cfg_access(1'b0, ADDR_ID, '0, data, acknowledged);
            if (acknowledged)
              check(data == ID_VALUE, $sformatf("ID read %h in traffic", data));
          end
        endcase
        step++;
        if (rst_cfg_n !== 1'b1)
          wait (rst_cfg_n === 1'b1);
      end
    endtask

    // Bring the block back after a reset of the given kind: 0 pixel, 1 configuration, 2 both
    task automatic recover_from_reset(int kind);
      if (kind == 1) begin
        after_config_reset_irq();
      end else begin
        if (kind == 2)
          forget_settings();
        wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                    "configured after a reset");
        if (kind == 2)
          load_map(sensor_map(6, 16, 4, 0), 6, 16, 5, 1'b0);
      end
    endtask

    task automatic reset_of_kind(int kind, real length_ns);
      case (kind)
        0: reset_pixel(length_ns);
        1: reset_config(length_ns);
        default: reset_both(length_ns);
      endcase
    endtask

    function automatic string reset_name(int kind);
      case (kind)
        0: return "pixel reset";
        1: return "configuration reset";
        default: return "both resets";
      endcase
    endfunction

    // Each reset alone in mid-traffic with causes pending
    // Variant 0 is a configuration reset with every cause enabled, variant 1 a pixel reset with only bits 1 and 2
    // enabled, variant 2 a pixel reset with every cause enabled.
    task automatic irq_reset_in_traffic(int variant);
      stream_plan plan;
      frame_record record;
      longint fall_ps;
      longint first_low;
      longint edge_index;
      bit [31:0] enables;
      enables = (variant == 1) ? 32'h06 : CAUSES_02_MASK;
      note($sformatf("resets: %s in mid-traffic with error, stream_error and bist_end pending, enables %h",
                     reset_name((variant == 0) ? 1 : 0), enables));
      cause_stream_error();
      cause_error();
      set_enables(enables);
      cfg_cycles(6);
      check_irq(1'b1, "causes pending before the reset");
      plan = new();
      record = expect_frame("frame across a reset with causes pending", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      stop_traffic = 1'b0;
      fork
        play(plan);
        local_traffic();
        begin
          idle_clocks(record.line_period * 3 + random_range(0, 9));
          #(real'(random_range(100, 8000)) / 1000.0);
          fall_ps = now_ps();
          if (variant == 0) begin
            reset_config(RESET_MINIMUM_NS);
          end else begin
            record.max_count = beats_triggered_by(record, pix_cycle - record.start_cycle + 2);
            record.min_count = beats_triggered_by(record, pix_cycle - record.start_cycle - PIPELINE_CLOCKS - 3);
            reset_pixel(RESET_MINIMUM_NS);
          end
          stop_traffic = 1'b1;
        end
      join
      if (variant == 0) begin
        wait_outputs(20000, "configuration reset with causes pending");
        after_config_reset_irq();
        check_irq(1'b0, "after a configuration reset");
        cfg_cycles(2);
        expect_causes(cause_mask(CAUSE_STREAM_ERROR) | cause_mask(CAUSE_BIST_END),
                      "a configuration reset keeps stream_error and reports the BIST end again");
        set_enables(CAUSES_02_MASK);
        wait_irq(1'b1, 8, "enables after a configuration reset", edge_index);
        check(edge_index == host_ack_edge + 1, "cfg_irq did not rise one cycle after the enables");
        note("resets: cfg_irq fell at the configuration reset and rose one cycle after the enables were written");
        clear_causes(cause_mask(CAUSE_STREAM_ERROR));
        cfg_cycles(4);
      end else begin
        close_record(record, 20);
        wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                    "configured after a pixel reset");
        first_low = 0;
        for (longint index = cfg_edge_after(fall_ps); index < cfg_edge - 4; index++)
          if (first_low == 0 && !irq_after(index))
            first_low = index;
        if (variant == 1) begin
          check(first_low == cfg_edge_after(pix_t3_ps) + 2 || first_low == cfg_edge_after(pix_t3_ps) + 3,
                $sformatf("pixel reset: cfg_irq fell after edge %0d, the third clk_pix edge came before edge %0d",
                          first_low, cfg_edge_after(pix_t3_ps)));
          note($sformatf("resets: cfg_irq fell %0d cycles after the pixel reset's third edge",
                         first_low - cfg_edge_after(pix_t3_ps) + 1));
        end else begin
          check(first_low == 0, $sformatf("pixel reset with error and bist_end enabled: cfg_irq fell after edge %0d",
                                          first_low));
          note("resets: cfg_irq stayed high through the pixel reset, error and bist_end kept it");
        end
        expect_causes(cause_mask(CAUSE_ERROR) | cause_mask(CAUSE_BIST_END),
                      "a pixel reset clears bits 1 and 2 and keeps 0 and 7");
        clear_causes(cause_mask(CAUSE_ERROR));
        regs.error = 1'b0;
      end
      good_frame("frame after a reset with causes pending", TEXTURE_RANDOM, 60);
    endtask

    // First access after each reset
    task automatic irq_first_after_resets();
      longint ack_edge;
      longint rise_edge;
      longint edge_index;
      longint release_edge;
      bit acknowledged;

      // Hold an IRQ_ENABLE write through a configuration reset, with stream_error pending
      // It is taken at the third edge after the release. The bit reads 1 again from the fourth.
      note("resets: first access after a configuration reset is an IRQ_ENABLE write held through the reset");
      cause_stream_error();
      set_enables(32'd0);
      host_active = 1'b1;
      fork
        reset_config(RESET_MINIMUM_NS);
        begin
          cfg_cycles(3);
          cfg_req = 1'b1;
          -> input_update;
          cfg_we = 1'b1;
          -> input_update;
          cfg_addr = ADDR_IRQ_ENABLE;
          -> input_update;
          cfg_wdata = cause_mask(CAUSE_STREAM_ERROR);
          -> input_update;
        end
      join
      release_edge = cfg_edge_after(now_ps());
      acknowledged = 1'b0;
      for (int cycle = 0; cycle < 40 && !acknowledged; cycle++) begin
        @(negedge clk_cfg);
        if (cfg_ack === 1'b1) begin
          acknowledged = 1'b1;
          ack_edge = cfg_edge;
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
      host_active = 1'b0;
      check(acknowledged && ack_edge >= release_edge + 2,
            $sformatf("held IRQ_ENABLE write acknowledged %b at edge %0d, release edge %0d", acknowledged, ack_edge,
                      release_edge));
      wait_irq(1'b1, 8, "stream_error enabled by the first access after a configuration reset", rise_edge);
      edge_index = (ack_edge > release_edge + 3) ? ack_edge : release_edge + 3;
      check(rise_edge == edge_index + 1, $sformatf("cfg_irq rose after %0d, expected %0d (write at %0d, bit from %0d)",
                                                   rise_edge, edge_index + 1, ack_edge, release_edge + 3));
      note($sformatf("resets: held write acknowledged %0d edges after the release, cfg_irq rose after edge %0d",
                     ack_edge - release_edge + 1, rise_edge));
      regs.reset();
      model_write(ADDR_MODE, {30'd0, active_binned, 1'(active_bank)});
      model_write(ADDR_WIDTH, 32'(active_width));
      model_write(ADDR_LAST_LINE, 32'(active_last_line));
      expect_read(ADDR_IRQ_ENABLE, cause_mask(CAUSE_STREAM_ERROR), "IRQ_ENABLE written first after the reset");
      irq_quiet();

      // Clear bit 1 in the first cycle after a pixel reset: refused while STATUS.pix_reset reads 1
      note("resets: first access after a pixel reset is a clear of bit 1, refused with the error bit");
      set_enables(cause_mask(CAUSE_ERROR));
      reset_pixel(RESET_MINIMUM_NS);
      give_refusal(LEVEL_HIGH, 1'b1);
      clear_causes(cause_mask(CAUSE_STREAM_ERROR));
      wait_irq(1'b1, 8, "refused first access after a pixel reset", edge_index);
      check(edge_index == host_ack_edge + 1, "cfg_irq did not rise one cycle after the refused access");
      expect_causes(cause_mask(CAUSE_ERROR), "first access after a pixel reset refused");
      wait_status(1 << STATUS_CONFIGURED | 1 << STATUS_PIX_RESET, 1 << STATUS_CONFIGURED, 50,
                  "configured after a pixel reset");
      irq_quiet();
    endtask

    // A reset of minimum length starting in each clk_cfg cycle of a STATUS clear's crossing
    // The write clears bits 0, 1, 2 and 7. A pixel reset in flight makes it complete with the error bit and clear
    // neither bit 0 nor bit 7. A configuration reset ends it without an acknowledge, and the pixel flag may or may
    // not have been cleared. Both resets clear everything.
    task automatic irq_reset_sweep(int kind);
      bit [31:0] data;
      bit [31:0] status;
      bit acknowledged;
      int transfer;
      int bist_end_before;
      longint fall_ack_ps;
      longint third_ack_ps;
      cause_stream_error();
      set_enables(CAUSES_02_MASK);
      clear_causes(cause_mask(CAUSE_STREAM_ERROR));
      transfer = int'(host_ack_edge - host_request_edge) + 1;
      note($sformatf("resets: %s of minimum length in each of the %0d clk_cfg cycles of a STATUS clear",
                     reset_name(kind), transfer + 1));
      for (int offset = 0; offset <= transfer; offset++) begin
        if (kind == 0 && irq_model.status[CAUSE_BIST_END].at(cfg_edge) != LEVEL_HIGH) begin
          bist_start();
          bist_wait_end();
        end
        cause_stream_error();
        cause_error();
        set_enables(CAUSES_02_MASK);
        cfg_cycles(4);
        bist_end_before = irq_model.status[CAUSE_BIST_END].at(cfg_edge);
        fork
          cfg_access(1'b1, ADDR_STATUS, 32'h87, data, acknowledged);
          begin
            @(posedge cfg_req);
            cfg_cycles(offset);
            #(real'(random_range(100, 19900)) / 1000.0);
            reset_of_kind(kind, RESET_MINIMUM_NS);
          end
        join
        if (kind == 0) begin
          check(acknowledged, $sformatf("clear with a pixel reset in cycle %0d not acknowledged", offset));
          fall_ack_ps = cfg_edge_ps(host_ack_edge) - pix_fall_ps;
          third_ack_ps = cfg_edge_ps(host_ack_edge) - pix_t3_ps;
        end
        if (kind != 1)
          regs.error = 1'b1;
        recover_from_reset(kind);
        reg_read(ADDR_STATUS, status);
        if (kind == 0 && bist_end_before == LEVEL_HIGH)
          check(status[STATUS_ERROR] == status[STATUS_BIST_END],
                $sformatf("pixel reset in cycle %0d of a clear: STATUS %h, bits 0 and 7 differ", offset, status));
        if (kind == 2)
          check((status & 32'h87) == 0, $sformatf("STATUS %h after both resets", status));
        note($sformatf("resets: %s in cycle %0d of a clear: %s, STATUS causes %h", reset_name(kind), offset,
                       choose(acknowledged, "acknowledged", "no acknowledge"), status & 32'h87));
        if (kind == 0 && acknowledged)
          note($sformatf("resets: rst_pix_n fell %0d ps and its third clk_pix edge came %0d ps before the acknowledge",
                         fall_ack_ps, third_ack_ps));
        cfg_cycles(4);
        irq_quiet(kind == 0);
      end
    endtask

    // Each reset, and both, of minimum length at a random point with random causes and enables
    task automatic irq_reset_random(int kind);
      stream_plan plan;
      frame_record record;
      bit [31:0] enables;
      bit [31:0] choice;
      choice = random_word();
      if (choice[0])
        cause_error();
      if (choice[1])
        cause_stream_error();
      enables = random_word() & CAUSES_02_MASK;
      set_enables(enables);
      note($sformatf("resets: %s at a random point, causes %s%s, enables %h", reset_name(kind),
                     choose(choice[0], "error ", ""), choose(choice[1], "stream_error", "none"), enables));
      plan = new();
      record = expect_frame("frame cut by a reset at a random point", active_frame(TEXTURE_RANDOM), active_map());
      add_frame(plan, record, 0);
      record.min_count = 0;
      stop_traffic = 1'b0;
      fork
        play(plan);
        local_traffic();
        begin
          idle_clocks(random_range(1, record.line_period * (active_last_line + 1)));
          #(real'(random_range(100, 8000)) / 1000.0);
          if (kind != 1)
            record.max_count = beats_triggered_by(record, pix_cycle - record.start_cycle + 2);
          reset_of_kind(kind, RESET_MINIMUM_NS);
          stop_traffic = 1'b1;
        end
      join
      if (kind == 1)
        wait_outputs(20000, "configuration reset at a random point");
      else
        close_record(record, 20);
      if (kind != 1)
        regs.error = 1'b1;
      recover_from_reset(kind);
      expect_causes(((choice[0] && kind == 0) ? cause_mask(CAUSE_ERROR) : 0)
                    | ((choice[1] && kind == 1) ? cause_mask(CAUSE_STREAM_ERROR) : 0)
                    | ((irq_model.status[CAUSE_BIST_END].at(cfg_edge) == LEVEL_HIGH) ? cause_mask(CAUSE_BIST_END) : 0),
                    $sformatf("causes after a %s at a random point", reset_name(kind)));
      irq_quiet();
      good_frame($sformatf("frame after a %s at a random point", reset_name(kind)), TEXTURE_RANDOM, 60);
    endtask

    // Interrupt under each reset
    task automatic irq_resets();
      load_map(sensor_map(6, 16, 4, 0), 6, 16, 5, 1'b0);
      set_enables(32'd0);
      regs.error = 1'b0;
      bist_start();
      bist_wait_end();
      irq_reset_in_traffic(0);
      irq_reset_in_traffic(1);
      irq_reset_in_traffic(2);
      irq_first_after_resets();
      for (int kind = 0; kind < 3; kind++)
        irq_reset_sweep(kind);
      for (int trial = 0; trial < 6; trial++)
        irq_reset_random(trial % 3);
    endtask

  endclass

  bench_sequencer sequencer;

  // Watchdog
  initial begin
    real limit_us;
    wait (settings_ready);
    // Scale the limit with the line memory depth and a period above 8.5 ns, which set the longest frames and BIST
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = ((test_name == "irq") ? 6000.0 : 3000.0) * real'(LINE_WORDS) / 512.0
                 * ((pix_period_ns > 8.5) ? pix_period_ns / 8.5 : 1.0);
    #(limit_us * 1000.0);
    $display("[%10.1f ns] FAIL watchdog expired after %0.0f us", $realtime, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    regs = new();
    irq_model = new();
    sequencer = new();
    cfg_edge = 0;
    irq_started = 1'b0;
    irq_judged = 0;
    irq_failures = 0;
    irq_hold = 1'b0;
    cfg_reset_fell = 1'b0;
    cfg_release_edge = 0;
    cfg_view_suppressed = 1'b1;
    irq_access.active = 1'b0;
    irq_access.acknowledged = 1'b0;
    next_hint = LEVEL_OPEN;
    next_hint_forced = 1'b0;
    hint_given = 1'b0;
    pix_reset_known = 1'b0;
    idle_exact = 1'b0;
    idle_active = 0;
    idle_bist_running = 1'b0;
    irq_pix_low_edges = 0;
    irq_pix_high_edges = 0;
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
      "irq": sequencer.test_irq();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks
    sequencer.idle_clocks(50);
    irq_finish();

    // Give the length of each power run, which must stay under the bound
    if (test_name == "workload" || test_name == "blanking" || test_name == "binned") begin
      longint run_cycles;
      run_cycles = longint'($realtime / pix_period_ns);
      $display("FIGURE cycles %0d", run_cycles);
      check(run_cycles < POWER_RUN_CYCLES, $sformatf("the %s run takes %0d clk_pix cycles, %0d allowed", test_name,
                                                     run_cycles, POWER_RUN_CYCLES - 1));
    end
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
