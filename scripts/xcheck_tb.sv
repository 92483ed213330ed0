// Four-state testbench: no control output of dqc_top is unknown after its resets
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int Cycles = 200;
  localparam int ApbCycles = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load_valid;
  wire          load_ready;
  logic [255:0] load_data;
  logic [2:0]   load_lane;
  logic         load_bcast;
  logic [1:0]   load_target;
  wire          result_valid;
  logic         result_ready;
  wire  [127:0] result_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en;
  logic [34:0]  scan_in;
  wire  [34:0]  scan_out;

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

  // Clocks, 937 ps and 10 ns
  always #0.4685 clk = ~clk;
  always #5 pclk = ~pclk;

  wire [4:0] controls = {load_ready, result_valid, apb_pready, apb_pslverr, apb_irq};
  string names [5] = '{"apb_irq", "apb_pslverr", "apb_pready", "result_valid", "load_ready"};

  initial begin
    int unsigned unknown;
    int unsigned apb_wrong;
    int apb_reset_cycles;
    bit apb_outputs_at_release;

    // Idle handshakes, and data that nothing may read while they are idle
    load_valid = 1'b0;
    load_data = 'x;
    load_lane = 'x;
    load_bcast = 'x;
    load_target = 'x;
    result_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    apb_reset_cycles = 2;
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    apb_outputs_at_release = $test$plusargs("apb_outputs_at_release");
    apb_wrong = 0;

    // Both resets from the unknown start, as at power-up
    // The APB reset is held for its minimum length, and the core reset for
    // its minimum and until four pclk cycles after the APB reset fell.
    if (!apb_outputs_at_release) begin
      fork
        begin
          repeat (48) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (apb_reset_cycles) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end else begin
      // APB reset alone, with rst_n held low meanwhile
      // A shortest presetn may rise just before the last pclk edge that
      // samples it low, so the APB outputs must be 0 from that edge on. Each
      // edge is judged by the values in the half cycle before it. Without an
      // access or an enabled interrupt nothing may set them afterwards.
      fork
        begin
          repeat (apb_reset_cycles) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
        begin
          repeat (apb_reset_cycles - 1) @(posedge pclk);
          for (int edge_index = apb_reset_cycles; edge_index < apb_reset_cycles + ApbCycles; edge_index++) begin
            @(negedge pclk);
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
              if (controls[bit_index] !== 1'b0) begin
                if (apb_wrong < 10) begin
                  $display("%s is %b at pclk edge %0d, with presetn low for pclk edges 1 to %0d", names[bit_index],
                           controls[bit_index], edge_index, apb_reset_cycles);
                end
                apb_wrong++;
              end
            end
          end
        end
      join
      @(negedge clk);
      rst_n = 1'b1;
    end

    unknown = 0;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          if (unknown < 10) begin
            $display("%s is unknown %0d clk cycles after the resets", names[bit_index], cycle);
          end
          unknown++;
        end
      end
    end

    if (apb_wrong != 0) begin
      $error("%0d APB outputs away from 0 from pclk edge %0d of the APB reset", apb_wrong, apb_reset_cycles);
    end
    if (unknown != 0) begin
      $error("%0d unknown control outputs in %0d cycles after reset", unknown, Cycles);
    end else if (apb_wrong == 0) begin
      $display("XCHECK PASS: %0d cycles after reset with known control outputs", Cycles);
    end
    $finish;
  end

endmodule
