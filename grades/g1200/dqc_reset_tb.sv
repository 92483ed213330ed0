// Core reset testbench of dqc_top for the 1.2 GHz grade
`timescale 1ns/1ps
// verilator lint_off ZERODLY

module dqc_reset_tb;

  localparam logic [31:0] MODULUS = 32'h7800_0001;
  localparam logic [31:0] ID_RELEASE = 32'h4451_4302;
  localparam real PCLK_PERIOD = 10.0;
  localparam real NEVER = 1.0e12;
  localparam real WATCHDOG_NS = 300_000.0;
  localparam real JOINT_RELEASE_NS = 40.001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_RESULTS = 12'h018;
  localparam logic [11:0] ADDR_TARGET = 12'h01C;
  localparam logic [11:0] ADDR_EVENT = 12'h020;

  localparam logic [1:0] TARGET_COLUMNS = 2'd0;
  localparam logic [1:0] TARGET_WEIGHTS = 2'd1;
  localparam logic [1:0] TARGET_INVERSES = 2'd2;
  localparam logic [1:0] TARGET_CONSTANTS = 2'd3;

  localparam logic [31:0] ERROR_DISABLED = 32'h100;
  localparam logic [31:0] REACHED_ENABLE = 32'h400;

  // A target 2^31 + 1 is not reached by any count from 1 up, but a count of
  // 0 reaches it, so a target armed like this that survives a core reset
  // sets REACHED as soon as the APB side sees the core running again.
  localparam logic [31:0] TARGET_BEHIND = 32'h8000_0001;

  typedef logic [3:0][31:0] ext_t;

  typedef struct packed {
    logic [255:0] data;
    logic [2:0]   lane;
    logic         bcast;
    logic [1:0]   target;
    logic         completes;
    logic [127:0] even_result;
    logic [127:0] odd_result;
  } beat_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [255:0] load_data = '0;
  logic [2:0]   load_lane = '0;
  logic         load_bcast = 1'b0;
  logic [1:0]   load_target = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [127:0] result_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [34:0]  scan_in = '0;
  logic [34:0]  scan_out;

  dqc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .load_lane   (load_lane),
    .load_bcast  (load_bcast),
    .load_target (load_target),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failures
  function automatic void fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not finish");
  end

  // Clocks
  // The period is rounded to whole picoseconds, and an odd number of them
  // (833) gives a high phase 1 ps shorter than the low phase.
  real clk_period = 0.833;
  int clk_first_edge_ps = 417;
  realtime last_pclk_edge = 0.0;

  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.833;
    end
    clk_period = $rtoi(clk_period * 1000.0 + 0.5) / 1000.0;
    high_time = $rtoi(clk_period * 500.0) / 1000.0;
    clk_first_edge_ps = $rtoi((clk_period - high_time) * 1000.0 + 0.5);
    forever begin
      #(clk_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      last_pclk_edge = $realtime;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  function automatic int clk_edge_distance_ps(realtime at);
    int period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    int phase_ps = ($rtoi(at * 1000.0 + 0.5) - clk_first_edge_ps) % period_ps;
    return (phase_ps < period_ps - phase_ps) ? phase_ps : period_ps - phase_ps;
  endfunction

  // Random source
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int pick(int limit);
    logic [31:0] value = draw();
    return int'(value % 32'(limit));
  endfunction

  function automatic logic random_bit();
    logic [31:0] value = draw();
    return value[16];
  endfunction

  function automatic logic [127:0] random_wide();
    return {draw(), draw(), draw(), draw()};
  endfunction

  function automatic logic [30:0] random_value();
    logic [31:0] value = draw();
    case (pick(10))
      0: return 31'(MODULUS - 32'd1);
      1: return 31'(MODULUS);
      2: return 31'h7FFF_FFFF;
      3: return 31'(value[0]);
      default: return value[30:0];
    endcase
  endfunction

  // Field arithmetic
  function automatic logic [31:0] reduce(logic [63:0] value);
    return 32'(value % 64'(MODULUS));
  endfunction

  function automatic logic [31:0] field_add(logic [31:0] a, logic [31:0] b);
    return reduce(64'(a) + 64'(b));
  endfunction

  function automatic logic [31:0] field_sub(logic [31:0] a, logic [31:0] b);
    return reduce(64'(a) + 64'(MODULUS) - 64'(b));
  endfunction

  function automatic logic [31:0] field_mul(logic [31:0] a, logic [31:0] b);
    return reduce(64'(a) * 64'(b));
  endfunction

  function automatic ext_t ext_mul(ext_t a, ext_t b);
    logic [31:0] product [7];
    ext_t result;
    for (int i = 0; i < 7; i++) begin
      product[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        product[i + j] = field_add(product[i + j], field_mul(a[i], b[j]));
      end
    end
    for (int c = 0; c < 3; c++) begin
      result[c] = field_add(product[c], field_mul(32'd11, product[c + 4]));
    end
    result[3] = product[3];
    return result;
  endfunction

  // Entry formats
  function automatic logic [127:0] random_entry();
    logic [127:0] entry;
    for (int c = 0; c < 4; c++) begin
      entry[32 * c +: 31] = random_value();
      entry[32 * c + 31] = random_bit();
    end
    return entry;
  endfunction

  function automatic ext_t entry_value(logic [127:0] entry);
    ext_t value;
    for (int c = 0; c < 4; c++) begin
      value[c] = reduce(64'(entry[32 * c +: 31]));
    end
    return value;
  endfunction

  function automatic ext_t weight_value(logic [127:0] entry);
    ext_t value;
    for (int c = 0; c < 4; c++) begin
      value[c] = reduce(64'(entry[31 * c +: 31]));
    end
    return value;
  endfunction

  // Model configuration and tables
  int         cfg_pairs = 1;
  int         cfg_columns = 1;
  int         cfg_offsets = 1;
  logic [7:0] cfg_lanes = '0;
  ext_t       weight [256];
  int         weight_offset [256];
  int         pair_column [256];
  ext_t       constant [4];

  // Stream and results
  beat_t        stream [$];
  beat_t        lane_beats [8][$];
  logic [127:0] expected [$];
  int           gap_percent = 0;
  int           stall_percent = 0;
  bit           hold_results = 1'b0;
  bit           junk_in_reset = 1'b0;
  bit           offering_junk = 1'b0;
  bit           load_taken = 1'b0;
  int           results_since_reset = 0;
  int           old_epoch_count = 0;

  // Reset bookkeeping
  // reset_state is 0 while the core runs, 1 while rst_n is low and 2 from
  // its release until the bench has checked the core after it.
  int      reset_state = 1;
  int      edges_since_change = 0;
  realtime fall_time = 0.0;
  realtime rise_time = NEVER;
  realtime fall_pclk_offset = 0.0;
  bit      reset_finished = 1'b0;
  bit      idle_fall_check = 1'b0;
  bit      recovering = 1'b0;
  bit      quiet_after_reset = 1'b0;
  bit      expect_ready_rise = 1'b1;
  bit      outputs_known = 1'b0;
  int      reset_cycles = 0;
  int      ready_fall_edge = 0;
  int      valid_fall_edge = 0;
  int      ready_rise_edge = 0;
  logic    ready_trace [5];
  logic    valid_trace [5];
  int      resets_done = 0;
  int      window_reads = 0;

  // Register expectations
  logic [7:0]  shadow_lanes = '0;
  logic [31:0] shadow_config = '0;
  logic [31:0] shadow_target = '0;
  logic [31:0] shadow_irq_enable = '0;
  logic [31:0] shadow_error = '0;
  logic        shadow_event = 1'b0;
  bit          event_checked = 1'b1;
  bit          irq_checked = 1'b1;
  bit          apply_open = 1'b0;
  realtime     apply_sure_until = 0.0;
  bit          applied_known = 1'b0;
  realtime     applied_zero_from = 0.0;
  realtime     applied_zero_until = NEVER;
  int          last_old_value = 0;
  int          last_new_value = 0;

  // Stream builder
  function automatic void make_tables();
    int column_pairs [256];
    logic [127:0] entries [256];
    logic [127:0] constant_entries [4];
    beat_t setup [$];
    beat_t beat;
    int index;
    int position;

    for (int c = 0; c < cfg_columns; c++) begin
      column_pairs[c] = 1;
    end
    for (int i = cfg_columns; i < cfg_pairs; i++) begin
      column_pairs[pick(cfg_columns)]++;
    end

    index = 0;
    for (int c = 0; c < cfg_columns; c++) begin
      for (int n = 0; n < column_pairs[c]; n++) begin
        logic [127:0] entry;
        entry = random_wide();
        for (int k = 0; k < 4; k++) begin
          entry[31 * k +: 31] = random_value();
        end
        entry[125:124] = (pick(8) == 0) ? 2'(pick(4)) : 2'(pick(cfg_offsets));
        entry[126] = (n == column_pairs[c] - 1);
        weight[index] = weight_value(entry);
        weight_offset[index] = int'(entry[125:124]);
        pair_column[index] = c;
        entries[index] = entry;
        index++;
      end
    end

    for (int b = 0; b < (cfg_pairs + 1) / 2; b++) begin
      beat = '0;
      beat.data[127:0] = entries[2 * b];
      beat.data[255:128] = (2 * b + 1 < cfg_pairs) ? entries[2 * b + 1] : random_wide();
      beat.lane = 3'(pick(8));
      beat.bcast = 1'b1;
      beat.target = TARGET_WEIGHTS;
      setup.push_back(beat);
    end

    for (int k = 0; k < 4; k++) begin
      constant_entries[k] = random_entry();
      constant[k] = entry_value(constant_entries[k]);
    end
    // Constant beats keep their own order among the weight beats
    position = 0;
    for (int b = 0; b < (cfg_offsets + 1) / 2; b++) begin
      beat = '0;
      beat.data = {constant_entries[2 * b + 1], constant_entries[2 * b]};
      beat.lane = 3'(pick(8));
      beat.bcast = 1'b1;
      beat.target = TARGET_CONSTANTS;
      position += pick(setup.size() + 1 - position);
      setup.insert(position, beat);
      position++;
    end

    foreach (setup[i]) begin
      stream.push_back(setup[i]);
    end
  endfunction

  function automatic void make_row_pair(int lane);
    logic [127:0] inverse_entries [8];
    logic [31:0] even_value [256];
    logic [31:0] odd_value [256];
    ext_t result [2];
    beat_t beat;
    int column_beats = (cfg_columns + 3) / 4;

    for (int e = 0; e < 2 * cfg_offsets; e++) begin
      inverse_entries[e] = random_entry();
    end
    for (int b = 0; b < cfg_offsets; b++) begin
      beat = '0;
      beat.data = {inverse_entries[2 * b + 1], inverse_entries[2 * b]};
      beat.lane = 3'(lane);
      beat.target = TARGET_INVERSES;
      lane_beats[lane].push_back(beat);
    end

    for (int b = 0; b < column_beats; b++) begin
      beat = '0;
      for (int w = 0; w < 4; w++) begin
        logic [63:0] word;
        word[30:0] = random_value();
        word[31] = random_bit();
        word[62:32] = random_value();
        word[63] = random_bit();
        if (4 * b + w < cfg_columns) begin
          even_value[4 * b + w] = reduce(64'(word[30:0]));
          odd_value[4 * b + w] = reduce(64'(word[62:32]));
        end
        beat.data[64 * w +: 64] = word;
      end
      beat.lane = 3'(lane);
      beat.target = TARGET_COLUMNS;
      if (b == column_beats - 1) begin
        for (int row = 0; row < 2; row++) begin
          ext_t sum [4];
          ext_t total;
          total = '0;
          for (int k = 0; k < 4; k++) begin
            sum[k] = '0;
          end
          for (int i = 0; i < cfg_pairs; i++) begin
            int k;
            logic [31:0] value;
            k = weight_offset[i];
            value = (row == 0) ? even_value[pair_column[i]] : odd_value[pair_column[i]];
            if (k < cfg_offsets) begin
              for (int c = 0; c < 4; c++) begin
                sum[k][c] = field_add(sum[k][c], field_mul(weight[i][c], value));
              end
            end
          end
          for (int k = 0; k < cfg_offsets; k++) begin
            ext_t difference;
            for (int c = 0; c < 4; c++) begin
              difference[c] = field_sub(sum[k][c], constant[k][c]);
            end
            difference = ext_mul(difference, entry_value(inverse_entries[row * cfg_offsets + k]));
            for (int c = 0; c < 4; c++) begin
              total[c] = field_add(total[c], difference[c]);
            end
          end
          result[row] = total;
        end
        beat.completes = 1'b1;
        beat.even_result = result[0];
        beat.odd_result = result[1];
      end
      lane_beats[lane].push_back(beat);
    end
  endfunction

  // One setup run and up to rows_most row pairs a lane, beats interleaved
  // across the lanes in a random rotation
  function automatic int build_job(int rows_most);
    int results = 0;
    int remaining;

    make_tables();
    for (int lane = 0; lane < 8; lane++) begin
      if (cfg_lanes[lane]) begin
        int rows;
        rows = 1 + pick(rows_most);
        for (int r = 0; r < rows; r++) begin
          make_row_pair(lane);
        end
        results += 2 * rows;
      end
    end

    do begin
      int start;
      start = pick(8);
      remaining = 0;
      for (int n = 0; n < 8; n++) begin
        int lane;
        lane = (start + n) % 8;
        if (lane_beats[lane].size() != 0) begin
          stream.push_back(lane_beats[lane].pop_front());
          remaining += lane_beats[lane].size();
        end
      end
    end while (remaining != 0);
    return results;
  endfunction

  // Jobs are built in one process, for the same reason as register accesses
  bit job_request = 1'b0;
  int job_rows = 1;
  int job_results = 0;

  initial begin
    forever begin
      wait (job_request);
      job_results = build_job(job_rows);
      job_request = 1'b0;
    end
  end

  task automatic start_job(int rows_most);
    job_rows = rows_most;
    job_request = 1'b1;
    wait (!job_request);
  endtask

  // Core side
  // Inputs change 1 ps after a clk edge and outputs are sampled 1 ps before
  // the next, so the order of processes at an edge does not matter.
  initial begin
    forever begin
      @(posedge clk);
      edges_since_change++;
      #0.001;
      drive_core();
      #(clk_period - 0.002);
      sample_core();
    end
  end

  function automatic void drive_core();
    if (load_taken) begin
      if (!offering_junk && stream.size() != 0) begin
        void'(stream.pop_front());
      end
      load_valid = 1'b0;
      load_taken = 1'b0;
    end

    if (junk_in_reset && !rst_n && edges_since_change >= 5) begin
      if (!offering_junk) begin
        offering_junk = 1'b1;
        load_valid = 1'b1;
        load_data = {random_wide(), random_wide()};
        load_lane = 3'(pick(8));
        load_bcast = random_bit();
        load_target = 2'(pick(4));
      end
    end else begin
      if (offering_junk) begin
        offering_junk = 1'b0;
        load_valid = 1'b0;
      end
      if (stream.size() == 0) begin
        load_valid = 1'b0;
      end else if (!load_valid && pick(100) >= gap_percent) begin
        load_valid = 1'b1;
        load_data = stream[0].data;
        load_lane = stream[0].lane;
        load_bcast = stream[0].bcast;
        load_target = stream[0].target;
      end
    end

    result_ready = !hold_results && pick(100) >= stall_percent;
  endfunction

  function automatic void check_fall_edges();
    for (int e = 1; e <= 4; e++) begin
      if (ready_fall_edge == 0 && ready_trace[e - 1] === 1'b1 && ready_trace[e] === 1'b0) begin
        ready_fall_edge = e;
      end
      if (valid_fall_edge == 0 && valid_trace[e - 1] === 1'b1 && valid_trace[e] === 1'b0) begin
        valid_fall_edge = e;
      end
    end
    if (idle_fall_check && ready_trace[0] === 1'b1) begin
      if (ready_fall_edge < 3) begin
        fail($sformatf("load_ready fell at clk edge %0d after rst_n fell", ready_fall_edge));
      end
    end
    if (hold_results && valid_trace[0] === 1'b1) begin
      if (valid_fall_edge < 3) begin
        fail($sformatf("a stalled result_valid fell at clk edge %0d after rst_n fell", valid_fall_edge));
      end
      if (idle_fall_check && ready_trace[0] === 1'b1 && valid_fall_edge != ready_fall_edge) begin
        fail($sformatf("result_valid fell at clk edge %0d and load_ready at %0d", valid_fall_edge,
                       ready_fall_edge));
      end
    end
  endfunction

  function automatic void sample_core();
    int k = edges_since_change;

    if (outputs_known && ($isunknown(load_ready) || $isunknown(result_valid))) begin
      fail("load_ready or result_valid unknown");
    end

    // Around a core reset
    if (reset_state == 1) begin
      if (k <= 4) begin
        ready_trace[k] = load_ready;
        valid_trace[k] = result_valid;
      end
      if (k >= 4 && load_ready !== 1'b0) begin
        fail($sformatf("load_ready is high after clk edge %0d of the core reset", k));
      end
      if (k >= 4 && result_valid !== 1'b0) begin
        fail($sformatf("result_valid is high after clk edge %0d of the core reset", k));
      end
      if (k == 4) begin
        check_fall_edges();
      end
    end else if (recovering) begin
      if (k <= 12 && load_ready !== 1'b0) begin
        fail($sformatf("load_ready rose at clk edge %0d after rst_n rose", k));
      end
      if (ready_rise_edge == 0 && load_ready === 1'b1) begin
        ready_rise_edge = k;
      end
      if (k == 14 && expect_ready_rise && load_ready !== 1'b1) begin
        fail("load_ready is still low after the 14th clk edge after rst_n rose");
      end
      if (k == 20) begin
        recovering = 1'b0;
        outputs_known = 1'b1;
        if (resets_done > 1) begin
          $display("core reset %0d: %0d cycles, rst_n fell %0.3f ns after a pclk edge, load_ready fell at edge %0d and rose at edge %0d",
                   resets_done - 1, reset_cycles, fall_pclk_offset, ready_fall_edge, ready_rise_edge);
        end
      end
    end
    if (quiet_after_reset && result_valid !== 1'b0) begin
      fail("result_valid is high after the core reset before a row pair completed");
    end

    // Handshakes at the coming edge
    load_taken = load_valid && load_ready;
    if (load_taken && !offering_junk && rst_n && stream.size() != 0) begin
      quiet_after_reset = 1'b0;
      if (stream[0].completes) begin
        expected.push_back(stream[0].even_result);
        expected.push_back(stream[0].odd_result);
      end
    end
    if (result_valid === 1'b1 && result_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h with none expected", result_data));
      end else begin
        if (result_data !== expected[0]) begin
          fail($sformatf("result %h, expected %h", result_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      results_since_reset++;
    end
  endfunction

  // Core reset
  task automatic assert_core_reset(int cycles, bit idle_port);
    for (int e = 0; e < 5; e++) begin
      ready_trace[e] = 1'bx;
      valid_trace[e] = 1'bx;
    end
    ready_fall_edge = 0;
    valid_fall_edge = 0;
    reset_cycles = cycles;
    idle_fall_check = idle_port;
    reset_finished = 1'b0;
    fall_time = $realtime;
    rise_time = NEVER;
    fall_pclk_offset = $realtime - last_pclk_edge;
    applied_zero_from = fall_time + 4.0 * clk_period + 6.0 * PCLK_PERIOD;
    applied_zero_until = NEVER;
    reset_state = 1;
    edges_since_change = 0;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(bit apply_under_way);
    stream.delete();
    expected.delete();
    old_epoch_count = results_since_reset;
    results_since_reset = 0;
    last_new_value = 0;
    ready_rise_edge = 0;
    recovering = 1'b1;
    quiet_after_reset = 1'b1;
    expect_ready_rise = !apply_under_way;
    applied_known = 1'b0;
    rise_time = $realtime;
    if (apply_under_way) begin
      if (rise_time < applied_zero_until) applied_zero_until = rise_time;
      apply_sure_until = rise_time;
    end
    reset_state = 2;
    reset_finished = 1'b1;
    resets_done++;
    edges_since_change = 0;
    rst_n = 1'b1;
  endtask

  // rst_n falls at the given fraction of a clk period after a clk edge,
  // which follows the given offset from a pclk edge, and is held low for
  // exactly the given number of clk periods.
  task automatic core_reset(int cycles, realtime delay, realtime pclk_offset, real phase,
                            bit apply_under_way, bit idle_port);
    int period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    int phase_ps = 2 + $rtoi(phase * (period_ps - 4));

    #(delay);
    @(posedge pclk);
    #(pclk_offset);
    @(posedge clk);
    #(phase_ps / 1000.0);
    assert_core_reset(cycles, idle_port);

    #(cycles * clk_period);
    if (edges_since_change != cycles) begin
      fail($sformatf("rst_n was low for %0d clk edges instead of %0d", edges_since_change, cycles));
    end
    release_core_reset(apply_under_way);
  endtask

  // APB master
  realtime last_apb_edge = -100.0;

  task automatic apb_access(input bit write, input bit may_wait, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data, output logic slverr,
                            output realtime setup_time, output int waits);
    if ($realtime - last_apb_edge > 0.002) begin
      @(posedge pclk);
      #0.001;
    end
    setup_time = $realtime - 0.001;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(posedge pclk);
    #0.001;
    apb_penable = 1'b1;
    #(PCLK_PERIOD - 0.002);
    waits = 0;
    while (may_wait && apb_pready !== 1'b1 && waits < 8) begin
      #(PCLK_PERIOD);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h not completed after %0d wait cycles", address, waits));
    end
    read_data = apb_prdata;
    slverr = apb_pslverr;
    if (irq_checked && apb_irq !== expected_irq()) begin
      fail($sformatf("apb_irq is %b, expected %b", apb_irq, expected_irq()));
    end

    @(posedge pclk);
    #0.001;
    last_apb_edge = $realtime - 0.001;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic expected_irq();
    return |(shadow_error[9:0] & shadow_irq_enable[9:0]) | (shadow_event & shadow_irq_enable[10]);
  endfunction

  // Register access
  // Every access goes through one process, so the access and its checks are
  // built once rather than at each call.
  bit          apb_request = 1'b0;
  int          apb_mode = 0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_data = '0;
  realtime     apb_setup = 0.0;
  int          apb_waits = 0;

  // Modes: 0 write, 1 checked read, 2 plain read, 3 checked read that may
  // wait for apb_pready
  initial begin
    logic slverr;
    forever begin
      wait (apb_request);
      apb_access(apb_mode == 0, apb_mode == 3, apb_address, apb_data, apb_data, slverr, apb_setup, apb_waits);
      if (apb_mode == 0) begin
        if (slverr !== 1'b0) fail($sformatf("write to 0x%03h refused", apb_address));
        if (apb_address == ADDR_CTRL && apb_pwdata[8] && apb_setup < applied_zero_until) begin
          applied_zero_until = apb_setup;
        end
      end else begin
        if (slverr !== 1'b0) fail($sformatf("read of 0x%03h gave pslverr", apb_address));
        if ($isunknown(apb_data)) fail($sformatf("read of 0x%03h gave %h", apb_address, apb_data));
        if (apb_mode != 2) check_register(apb_address, apb_setup, apb_data);
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_call(int mode, logic [11:0] address, logic [31:0] value);
    apb_mode = mode;
    apb_address = address;
    apb_data = value;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    apb_call(0, address, value);
  endtask

  task automatic read_check(logic [11:0] address);
    apb_call(1, address, '0);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected_value, logic [31:0] mask);
    apb_call(2, address, '0);
    if ((apb_data & mask) !== (expected_value & mask)) begin
      fail($sformatf("register 0x%03h reads %h, expected %h under mask %h", address, apb_data, expected_value,
                     mask));
    end
  endtask

  // RESULTS reads the core's count until the APB side sees the reset, which
  // is never before the second pclk edge after the synchronizer takes it at
  // the second clk edge or later. It reads the new count from the third
  // pclk edge after the third clk edge after rst_n rises. Reads between the
  // two may return any value.
  function automatic void check_results(realtime setup_time, logic [31:0] value);
    bit old_side = reset_state == 0 || setup_time < fall_time + clk_period + PCLK_PERIOD;
    bit new_side = reset_state == 2 && setup_time >= rise_time + 3.0 * clk_period + 3.0 * PCLK_PERIOD;

    if (old_side) begin
      int sent;
      sent = (reset_state == 2) ? old_epoch_count : results_since_reset;
      if (value > 32'(sent)) begin
        fail($sformatf("RESULTS reads %0d with %0d results sent", value, sent));
      end
      if (value < 32'(last_old_value)) begin
        fail($sformatf("RESULTS went back from %0d to %0d", last_old_value, value));
      end
      last_old_value = int'(value);
    end else if (new_side) begin
      if (value > 32'(results_since_reset)) begin
        fail($sformatf("RESULTS reads %0d after the core reset with %0d results sent since", value,
                       results_since_reset));
      end
      if (value < 32'(last_new_value)) begin
        fail($sformatf("RESULTS went back from %0d to %0d after the core reset", last_new_value, value));
      end
      last_new_value = int'(value);
    end else begin
      window_reads++;
    end
  endfunction

  function automatic void check_register(logic [11:0] address, realtime setup_time, logic [31:0] value);
    case (address)
      ADDR_ID: begin
        if (value !== ID_RELEASE) fail($sformatf("ID reads %h", value));
      end
      ADDR_CTRL: begin
        if (value[31:9] !== '0 || value[7:0] !== shadow_lanes) fail($sformatf("CTRL reads %h", value));
        if (apply_open && setup_time < apply_sure_until && value[8] !== 1'b1) begin
          fail("CTRL.APPLY reads 0 while the apply is pending");
        end
        if (!apply_open && value[8] !== 1'b0) fail("CTRL.APPLY reads 1 with no apply pending");
      end
      ADDR_CONFIG: begin
        if (value !== shadow_config) fail($sformatf("CONFIG reads %h, written %h", value, shadow_config));
      end
      ADDR_STATUS: begin
        if (apply_open && setup_time < apply_sure_until && value[2] !== 1'b1) begin
          fail("STATUS.BUSY reads 0 while the apply is pending");
        end
        if (!apply_open && value[2] !== 1'b0) fail("STATUS.BUSY reads 1 with no apply pending");
        if (setup_time >= applied_zero_from && setup_time < applied_zero_until && value[1] !== 1'b0) begin
          fail("STATUS.APPLIED reads 1 after the core reset took hold");
        end
        if (applied_known && !apply_open && (reset_state == 0 || setup_time < fall_time + clk_period + PCLK_PERIOD)
            && value[1] !== 1'b1) begin
          fail("STATUS.APPLIED reads 0 before the APB side can see the core reset");
        end
      end
      ADDR_ERROR: begin
        if (value !== shadow_error) fail($sformatf("ERROR reads %h, expected %h", value, shadow_error));
      end
      ADDR_IRQ_ENABLE: begin
        if (value !== shadow_irq_enable) fail($sformatf("IRQ_ENABLE reads %h", value));
      end
      ADDR_RESULTS: check_results(setup_time, value);
      ADDR_TARGET: begin
        if (value !== shadow_target) fail($sformatf("RESULTS_TARGET reads %h, written %h", value, shadow_target));
      end
      ADDR_EVENT: begin
        if (event_checked && value !== {31'd0, shadow_event}) begin
          fail($sformatf("EVENT reads %h, expected %0d", value, shadow_event));
        end
      end
      default: fail($sformatf("no check for 0x%03h", address));
    endcase
  endfunction

  task automatic write_target(logic [31:0] value);
    reg_write(ADDR_TARGET, value);
    shadow_target = value;
  endtask

  task automatic clear_event();
    reg_write(ADDR_EVENT, 32'd1);
    shadow_event = 1'b0;
    read_check(ADDR_EVENT);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Apply
  task automatic wait_apply_done();
    int polls = 0;
    do begin
      apb_call(2, ADDR_STATUS, '0);
      polls++;
      if (polls > 80) fail("the apply did not complete");
    end while (apb_data[2] !== 1'b0);
    apply_open = 1'b0;
    if (apb_data[1] !== 1'b1) fail("STATUS.APPLIED reads 0 when BUSY fell");
    applied_known = 1'b1;
    read_check(ADDR_CTRL);
  endtask

  task automatic start_apply(int pairs, int columns, int offsets, logic [7:0] lanes);
    shadow_config = {14'd0, 2'(offsets - 1), 8'(columns - 1), 8'(pairs - 1)};
    reg_write(ADDR_CONFIG, shadow_config);
    reg_write(ADDR_CTRL, {23'd0, 1'b1, lanes});
    shadow_lanes = lanes;
    apply_open = 1'b1;
    cfg_pairs = pairs;
    cfg_columns = columns;
    cfg_offsets = offsets;
    cfg_lanes = lanes;
  endtask

  task automatic apply_random(int lanes_most, int pairs_most, int columns_most);
    int pairs = 1 + pick(pairs_most);
    int columns = 1 + pick((pairs < columns_most) ? pairs : columns_most);
    int offsets = 1 + pick(4);
    int lane_count = 1 + pick(lanes_most);
    logic [7:0] lanes = '0;
    while ($countones(lanes) < lane_count) begin
      lanes[pick(8)] = 1'b1;
    end
    start_apply(pairs, columns, offsets, lanes);
    wait_apply_done();
  endtask

  // Jobs
  task automatic drain_job();
    int reads = 0;
    while (stream.size() != 0 || expected.size() != 0) begin
      read_check(ADDR_RESULTS);
      reads++;
      if (reads > 600) fail($sformatf("job stuck with %0d beats and %0d results left", stream.size(), expected.size()));
    end
    settle_results();
  endtask

  task automatic settle_results();
    int reads = 0;
    wait_pclk(6);
    do begin
      read_check(ADDR_RESULTS);
      reads++;
      if (reads > 6) fail($sformatf("RESULTS reads %0d with %0d results sent", apb_data, results_since_reset));
    end while (apb_data !== 32'(results_since_reset));
  endtask

  task automatic wait_beats_taken();
    int cycles = 0;
    while (stream.size() != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) fail("load stream stuck");
    end
  endtask

  task automatic disabled_beat();
    beat_t beat = '0;
    beat.data = {random_wide(), random_wide()};
    beat.lane = 3'(pick(8));
    beat.target = TARGET_INVERSES;
    stream.push_back(beat);
    wait_beats_taken();
    wait_pclk(12);
    shadow_error = ERROR_DISABLED;
    read_check(ADDR_ERROR);
    reg_write(ADDR_ERROR, ERROR_DISABLED);
    shadow_error = '0;
    wait_pclk(2);
    read_check(ADDR_ERROR);
  endtask

  // Register reads across a reset
  // In traffic, a target that no count from 1 up reaches is armed once
  // RESULTS reads 1 or more, if the write completes before the reset.
  task automatic poll_through_reset(bit traffic, realtime planned_fall);
    logic [11:0] order [12] = '{ADDR_RESULTS, ADDR_CTRL, ADDR_RESULTS, ADDR_STATUS, ADDR_RESULTS, ADDR_CONFIG,
                                ADDR_RESULTS, ADDR_EVENT, ADDR_RESULTS, ADDR_TARGET, ADDR_ID, ADDR_ERROR};
    int step = 0;
    bit armed = 1'b0;
    while (!reset_finished || $realtime < rise_time + 3.0 * clk_period + 70.0) begin
      if (traffic && !armed && reset_state == 0 && last_old_value >= 1 && $realtime + 30.0 < planned_fall) begin
        write_target(TARGET_BEHIND);
        armed = 1'b1;
      end else if (traffic && step % 3 != 0) begin
        read_check(ADDR_RESULTS);
      end else begin
        read_check(order[step % 12]);
      end
      step++;
    end
  endtask

  task automatic check_after_reset(bit apply_carried);
    while ($realtime < rise_time + 3.0 * clk_period + 9.0 * PCLK_PERIOD) begin
      @(posedge pclk);
    end
    if (!apply_carried) begin
      expect_register(ADDR_STATUS, 32'h0000_FF01, 32'h0000_FF07);
    end
    expect_register(ADDR_RESULTS, 32'd0, 32'hFFFF_FFFF);
    read_check(ADDR_EVENT);
    read_check(ADDR_TARGET);
    read_check(ADDR_CONFIG);
    read_check(ADDR_IRQ_ENABLE);
    read_check(ADDR_ERROR);
    last_old_value = last_new_value;
    reset_state = 0;
  endtask

  // Power-up
  task automatic power_up();
    #25.0;
    presetn = 1'b1;
    while ($realtime < 60.0) @(posedge clk);
    #(clk_period * 0.3);
    release_core_reset(1'b0);
    wait_pclk(12);
    check_reset_values();
  endtask

  // Every register at its reset value, then the REACHED interrupt enabled
  task automatic check_reset_values();
    expect_register(ADDR_ID, ID_RELEASE, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_FF01, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_RESULTS, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_TARGET, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF);
    reset_state = 0;
    last_old_value = last_new_value;
    shadow_irq_enable = REACHED_ENABLE;
    reg_write(ADDR_IRQ_ENABLE, REACHED_ENABLE);
    read_check(ADDR_IRQ_ENABLE);
  endtask

  // One job, one target and one core reset while the core is quiet. With
  // held, the job's results wait at a stopped result port across the reset.
  task automatic quiet_reset(int cycles, realtime pclk_offset, real phase, bit held, bit disabled_check);
    apply_random(4, 10, 4);
    hold_results = held;
    start_job(1);
    if (held) begin
      wait_beats_taken();
      repeat (300) @(posedge clk);
      if (result_valid !== 1'b1) fail("no result waits at the stopped result port");
    end else begin
      drain_job();
    end

    // A target armed before the last reset must not have been reached since
    read_check(ADDR_EVENT);

    // New target, already reached
    write_target(32'(results_since_reset));
    shadow_event = 1'b1;
    read_check(ADDR_EVENT);
    clear_event();

    // Target armed across the reset
    write_target(results_since_reset == 0 ? 32'd1 : TARGET_BEHIND);
    read_check(ADDR_EVENT);

    junk_in_reset = 1'b1;
    reset_finished = 1'b0;
    fork
      core_reset(cycles, 0.0, pclk_offset, phase, 1'b0, 1'b1);
    join_none
    poll_through_reset(1'b0, NEVER);
    junk_in_reset = 1'b0;
    hold_results = 1'b0;
    check_after_reset(1'b0);
    if (disabled_check) disabled_beat();
  endtask

  // Last job, with a target ahead of the count that the job passes
  task automatic final_job();
    int results;
    apply_random(6, 12, 6);
    write_target(32'(results_since_reset + 3));
    read_check(ADDR_EVENT);
    event_checked = 1'b0;
    irq_checked = 1'b0;
    start_job(2);
    results = job_results;
    drain_job();
    event_checked = 1'b1;
    irq_checked = 1'b1;
    shadow_event = results >= 3;
    read_check(ADDR_EVENT);
    clear_event();
    $display("last job: %0d results, RESULTS and EVENT as expected", results);
  endtask

  // Runs
  task automatic test_minimum();
    realtime offsets [8] = '{0.4, 2.9, 5.3, 7.8, 1.6, 4.1, 6.6, 9.1};
    real phases [8] = '{0.0, 0.25, 0.5, 0.75, 1.0, 0.125, 0.625, 0.875};
    power_up();
    for (int i = 0; i < 8; i++) begin
      quiet_reset(40, offsets[i], phases[i], i % 2 == 1, i % 4 == 0);
    end
    final_job();
  endtask

  task automatic test_lengths();
    power_up();
    quiet_reset(41, 3.3, 0.4, 1'b0, 1'b1);
    quiet_reset(60, 8.2, 0.9, 1'b1, 1'b0);
    long_reset(240);
    quiet_reset(45, 6.0, 0.1, 1'b1, 1'b0);
    final_job();
  endtask

  // A long reset with a target and an apply written while the APB side sees
  // the core in reset. The target (0) is first compared, and reached, once
  // the core is seen running again.
  task automatic long_reset(int cycles);
    int pairs = 3 + pick(6);
    int columns = 1 + pick(3);
    int offsets = 1 + pick(4);
    logic [7:0] lanes = 8'(1 + pick(255));

    apply_random(3, 8, 4);
    start_job(1);
    drain_job();
    read_check(ADDR_EVENT);
    write_target(TARGET_BEHIND);
    read_check(ADDR_EVENT);

    junk_in_reset = 1'b1;
    reset_finished = 1'b0;
    fork
      core_reset(cycles, 0.0, 1.7, 0.6, 1'b1, 1'b1);
    join_none
    wait (reset_state == 1);
    while ($realtime < fall_time + 4.0 * clk_period + 9.0 * PCLK_PERIOD) begin
      read_check(ADDR_STATUS);
    end
    write_target(32'd0);
    read_check(ADDR_EVENT);
    start_apply(pairs, columns, offsets, lanes);
    apply_sure_until = NEVER;
    for (int step = 0; $realtime + 25.0 < fall_time + cycles * clk_period; step++) begin
      read_check(step % 3 == 0 ? ADDR_CTRL : step % 3 == 1 ? ADDR_STATUS : ADDR_EVENT);
    end
    event_checked = 1'b0;
    irq_checked = 1'b0;
    poll_through_reset(1'b0, NEVER);
    junk_in_reset = 1'b0;
    wait_apply_done();
    event_checked = 1'b1;
    irq_checked = 1'b1;
    shadow_event = 1'b1;
    check_after_reset(1'b1);
    clear_event();
    hold_results = 1'b0;
    start_job(1);
    drain_job();
    $display("apply written during a %0d-cycle core reset carried out, target 0 reached after it", cycles);
  endtask

  task automatic test_traffic();
    int lengths [5] = '{40, 40, 40, 45, 60};
    power_up();
    for (int i = 0; i < 5; i++) begin
      realtime delay;
      apply_random(8, 12, 6);
      gap_percent = pick(40);
      stall_percent = pick(60);
      start_job(3);
      delay = 20.0 * pick(40);
      reset_finished = 1'b0;
    fork
        core_reset(lengths[pick(5)], delay, 0.01 * pick(990), 0.001 * pick(1000), 1'b0, 1'b0);
      join_none
      poll_through_reset(1'b1, $realtime + delay);
      check_after_reset(1'b0);
    end
    gap_percent = 0;
    stall_percent = 0;
    final_job();
  endtask

  // An apply held by results at a stopped result port is pending when the
  // core reset comes, and must be carried out after it with the values it
  // was written with. The last one is the known-answer configuration.
  task automatic test_apply_pending();
    realtime offsets [3] = '{1.2, 4.7, 8.3};
    real phases [3] = '{0.2, 0.55, 0.95};
    power_up();
    for (int i = 0; i < 3; i++) begin
      apply_random(4, 8, 4);
      hold_results = 1'b1;
      start_job(1);
      wait_beats_taken();
      repeat (300) @(posedge clk);

      if (i < 2) begin
        int pairs;
        pairs = 2 + pick(10);
        start_apply(pairs, 1 + pick(pairs < 5 ? pairs : 5), 1 + pick(4), 8'(1 + pick(255)));
      end else begin
        start_kat_apply();
      end
      apply_sure_until = NEVER;
      wait_pclk(10);
      read_check(ADDR_CTRL);
      read_check(ADDR_STATUS);
      if (load_ready !== 1'b0) fail("load_ready high while the apply is held");

      reset_finished = 1'b0;
    fork
        core_reset(40, 0.0, offsets[i], phases[i], 1'b1, 1'b0);
      join_none
      poll_through_reset(1'b0, NEVER);
      hold_results = 1'b0;
      wait_apply_done();
      check_after_reset(1'b1);
      if (load_ready !== 1'b1) fail("load_ready low after the apply completed");

      if (i < 2) begin
        start_job(2);
        drain_job();
      end else begin
        run_kat();
      end
    end
    final_job();
  endtask

  // Both resets start together while an apply is held by results at a
  // stopped result port, with every register away from its reset value.
  // Afterwards the core must be as after a power-up, and the held apply
  // must never be carried out.
  task automatic test_joint();
    int pairs;
    int free_lane = 0;
    beat_t beat = '0;

    power_up();
    apply_random(4, 8, 4);
    hold_results = 1'b1;
    start_job(1);
    wait_beats_taken();
    repeat (300) @(posedge clk);
    if (result_valid !== 1'b1) fail("no result waits at the stopped result port");

    // DISABLED, enabled as an interrupt
    while (cfg_lanes[free_lane]) free_lane++;
    beat.data = {random_wide(), random_wide()};
    beat.lane = 3'(free_lane);
    beat.target = TARGET_INVERSES;
    stream.push_back(beat);
    wait_beats_taken();
    wait_pclk(12);
    shadow_error = ERROR_DISABLED;
    read_check(ADDR_ERROR);
    reg_write(ADDR_IRQ_ENABLE, REACHED_ENABLE | ERROR_DISABLED);
    shadow_irq_enable = REACHED_ENABLE | ERROR_DISABLED;
    read_check(ADDR_IRQ_ENABLE);

    // A count of 0 has reached TARGET_BEHIND
    write_target(TARGET_BEHIND);
    shadow_event = 1'b1;
    read_check(ADDR_EVENT);

    // Held apply to every lane
    pairs = 2 + pick(10);
    start_apply(pairs, 1 + pick(pairs < 5 ? pairs : 5), 1 + pick(4), 8'hFF);
    apply_sure_until = NEVER;
    wait_pclk(10);
    read_check(ADDR_CTRL);
    read_check(ADDR_STATUS);
    if (load_ready !== 1'b0) fail("load_ready high while the apply is held");

    joint_reset();

    // Registers while the core leaves reset
    wait_pclk(2);
    while ($realtime < rise_time + 3.0 * clk_period + 9.0 * PCLK_PERIOD) begin
      read_check(ADDR_STATUS);
      read_check(ADDR_CTRL);
      expect_register(ADDR_RESULTS, 32'd0, 32'hFFFF_FFFF);
    end
    check_reset_values();
    disabled_beat();
    final_job();
  endtask

  // presetn falls a few ps after a pclk edge, so the APB reset takes hold
  // as late as it can, and is held for its minimum of two pclk cycles.
  // rst_n falls with it and rises 40 ns + 1 ps later, the power-up rule's
  // limit. Both changes of rst_n are kept 3 ps or more from a clk edge.
  task automatic joint_reset();
    int delay_ps = 0;
    int completion_edge;

    while (delay_ps == 0) begin
      @(posedge pclk);
      for (int d = 2; d <= 5; d++) begin
        if (delay_ps == 0 && clk_edge_distance_ps($realtime + d / 1000.0) >= 3
            && clk_edge_distance_ps($realtime + d / 1000.0 + JOINT_RELEASE_NS) >= 3) begin
          delay_ps = d;
        end
      end
    end
    #(delay_ps / 1000.0);
    junk_in_reset = 1'b1;
    reset_finished = 1'b0;
    assert_core_reset(0, 1'b0);
    presetn = 1'b0;
    reset_model();

    fork
      begin
        wait (edges_since_change >= 5);
        hold_results = 1'b0;
        #(fall_time + JOINT_RELEASE_NS - $realtime);
        if (edges_since_change < 40) begin
          fail($sformatf("rst_n was low for %0d clk edges, fewer than 40", edges_since_change));
        end
        reset_cycles = edges_since_change;
        release_core_reset(1'b0);
      end
      begin
        #(2.0 * PCLK_PERIOD);
        presetn = 1'b1;

        // The access starts at once, in the first pclk cycle after the rise,
        // and must wait until the 4th or 5th pclk edge after it.
        last_apb_edge = $realtime;
        apb_call(3, ADDR_ID, '0);
        completion_edge = apb_waits + 2;
        if (completion_edge < 4 || completion_edge > 5) begin
          fail($sformatf("access completed at pclk edge %0d after presetn rose", completion_edge));
        end
      end
    join
    junk_in_reset = 1'b0;
    $display("joint reset: presetn and rst_n fell %0.3f ns after a pclk edge, rst_n rose %0.3f ns later (%0d clk edges), an access waiting for the APB reset completed at pclk edge %0d after presetn rose",
             fall_pclk_offset, rise_time - fall_time, reset_cycles, completion_edge);
  endtask

  // Bench model after both resets
  function automatic void reset_model();
    shadow_lanes = '0;
    shadow_config = '0;
    shadow_target = '0;
    shadow_irq_enable = '0;
    shadow_error = '0;
    shadow_event = 1'b0;
    apply_open = 1'b0;
    apply_sure_until = 0.0;
    applied_known = 1'b0;
    last_old_value = 0;
    cfg_pairs = 1;
    cfg_columns = 1;
    cfg_offsets = 1;
    cfg_lanes = '0;
  endfunction

  // Known-answer case
  logic [31:0]  kat_config [1];
  logic [31:0]  kat_counts [2];
  logic [263:0] kat_beats [128];
  logic [127:0] kat_results [64];

  task automatic start_kat_apply();
    $readmemh("tests/cases/kat_config.mem", kat_config);
    $readmemh("tests/cases/kat_counts.mem", kat_counts);
    $readmemh("tests/cases/kat_beats.mem", kat_beats);
    $readmemh("tests/cases/kat_results.mem", kat_results);
    if ($isunknown(kat_config[0]) || $isunknown(kat_counts[0]) || $isunknown(kat_counts[1])) begin
      fail("known-answer files not read from tests/cases");
    end
    start_apply(int'(kat_config[0][7:0]) + 1, int'(kat_config[0][15:8]) + 1, int'(kat_config[0][17:16]) + 1,
                kat_config[0][31:24]);
  endtask

  task automatic run_kat();
    beat_t beat;
    for (int i = 0; i < int'(kat_counts[1]); i++) begin
      expected.push_back(kat_results[i]);
    end
    for (int i = 0; i < int'(kat_counts[0]); i++) begin
      beat = '0;
      beat.data = kat_beats[i][255:0];
      beat.target = kat_beats[i][257:256];
      beat.bcast = kat_beats[i][258];
      beat.lane = kat_beats[i][261:259];
      stream.push_back(beat);
    end
    drain_job();
    wait_pclk(12);
    shadow_error = 32'h322;
    read_check(ADDR_ERROR);
    reg_write(ADDR_ERROR, 32'h3FF);
    shadow_error = '0;
    wait_pclk(2);
    read_check(ADDR_ERROR);
    $display("known-answer job after the core reset: %0d results as the model gave", kat_counts[1]);
  endtask

  // Test selection
  initial begin
    string test_name;
    int seed;
    test_name = "minimum";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == 0) random_state = 64'd1;

    case (test_name)
      "minimum": test_minimum();
      "lengths": test_lengths();
      "traffic": test_traffic();
      "apply_pending": test_apply_pending();
      "joint": test_joint();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d core resets, %0d RESULTS reads left unchecked inside reset windows", resets_done - 1, window_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
