`timescale 1ns / 1ps

module reset_x_tb;

  `include "spare_flops.svh"

  localparam real CORE_PERIOD = 6.51;
  localparam real RING_PERIOD = 50.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // the start-up sweep takes at least 256 clk_core cycles after release
  localparam int WATCH_CYCLES = 512;

  localparam int OUTPUTS = 14;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  // ports
  logic rst_core_n;
  logic rst_ring_n;
  wire fin_ready;
  wire wgt_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire ring_data_out;
  wire [7:0] scan_out;
  wire bist_done;
  wire bist_fail;

  hsdpcch dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .fin_valid(1'b0),
    .fin_ready(fin_ready),
    .fin_user(7'd0),
    .fin_finger(2'd0),
    .fin_symbol(5'd0),
    .fin_last(1'b0),
    .fin_i(8'd0),
    .fin_q(8'd0),
    .wgt_valid(1'b0),
    .wgt_ready(wgt_ready),
    .wgt_addr(8'd0),
    .wgt_data(64'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .ring_data_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_data_out(ring_data_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // watched outputs
  // res_data is left out, because res_valid qualifies it
  wire [OUTPUTS-1:0] watched = {scan_out, bist_fail, bist_done, ring_data_out, res_valid,
                                wgt_ready, fin_ready};

  // spare flops of a layout netlist are held in reset, so their outputs must be known too
  localparam int SPARE_SLOTS = SPARE_FLOPS > 0 ? SPARE_FLOPS : 1;
  wire [SPARE_SLOTS-1:0] spare_outputs = `SPARE_FLOP_OUTPUTS;

  function automatic string output_name(int index);
    if (index >= 6)
      return $sformatf("scan_out[%0d]", index - 6);
    case (index)
      0: return "fin_ready";
      1: return "wgt_ready";
      2: return "res_valid";
      3: return "ring_data_out";
      4: return "bist_done";
      default: return "bist_fail";
    endcase
  endfunction

  bit watching = 0;
  int samples = 0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] seen_one = '0;
  int spare_unknown_samples [SPARE_SLOTS];

  // outputs change only at clock edges, so each is sampled mid-cycle in both domains
  always @(negedge clk_core or negedge clk_ring) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown_samples[i] == 0)
            first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end else if (watched[i]) begin
          seen_one[i] = 1'b1;
        end
      end
      for (int i = 0; i < SPARE_FLOPS; i++)
        if ($isunknown(spare_outputs[i]))
          spare_unknown_samples[i]++;
    end
  end

  initial begin
    int failed;
    int spares_unknown;
    string names;
    realtime released;

    for (int i = 0; i < OUTPUTS; i++)
      unknown_samples[i] = 0;
    for (int i = 0; i < SPARE_SLOTS; i++)
      spare_unknown_samples[i] = 0;

    // both resets from power-up, each released after its minimum low time
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD) rst_ring_n = 1'b1;
    join
    released = $realtime;
    watching = 1;
    repeat (WATCH_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    watching = 0;

    failed = 0;
    names = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at %0.2f ns", output_name(i),
                 unknown_samples[i], samples, first_unknown[i]);
        names = {names, " ", output_name(i)};
        failed++;
      end else begin
        $display("%s known", output_name(i));
      end
    end

    spares_unknown = 0;
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      if (spare_unknown_samples[i] != 0) begin
        $display("%s unknown in %0d of %0d samples", SPARE_FLOP_NAMES[i], spare_unknown_samples[i],
                 samples);
        names = {names, " ", SPARE_FLOP_NAMES[i]};
        spares_unknown++;
        failed++;
      end
    end
    $display("spare flops: %0d of %0d known", SPARE_FLOPS - spares_unknown, SPARE_FLOPS);

    // a run in which the sweep never ends has not shown the block out of reset
    if (!seen_one[0] || !seen_one[1]) begin
      $error("fin_ready and wgt_ready did not rise within %0d clk_core cycles", WATCH_CYCLES);
      names = {names, " readiness"};
      failed++;
    end

    if (failed == 0) begin
      $display("PASS reset_x: %0d outputs and %0d spare flops known in %0d samples over %0d clk_core cycles after release at %0.2f ns",
               OUTPUTS, SPARE_FLOPS, samples, WATCH_CYCLES, released);
    end else begin
      $error("unknown outputs after reset");
      $display("FAIL reset_x:%s", names);
    end
    $finish;
  end

endmodule
