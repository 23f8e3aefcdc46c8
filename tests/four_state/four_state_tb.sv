`define TILE_CORE(r, c) dut.u_tile_``r``_``c``.a_out_ctrl, dut.u_tile_``r``_``c``.drain_out_valid, dut.u_tile_``r``_``c``.rst_out
`define TILE_RING(r, c) dut.u_tile_``r``_``c``.ring_out_valid, dut.u_tile_``r``_``c``.ring_rst_out, dut.u_tile_``r``_``c``.ring_back_out_valid

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gemm_pkg::*;

  localparam int CORE_RESET_MIN = 48;
  localparam int RING_RESET_MIN = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int RESULT_LIMIT = 6000;
  localparam int RING_LATENCY = 19;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] op_tdata = 'x;
  logic op_tvalid = 1'b0;
  logic op_tlast = 1'b0;
  logic op_tready;
  logic [255:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready = 1'b1;
  logic [15:0] ring_in_data = 'x;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [11:0] scan_out;
  logic [2:0] ring_scan_out;

  gemm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_tdata      (op_tdata),
    .op_tvalid     (op_tvalid),
    .op_tlast      (op_tlast),
    .op_tready     (op_tready),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .ring_scan_in  (3'b000),
    .ring_scan_out (ring_scan_out)
  );

  // clocks
  // the ring clock starts at a seeded phase, since the two clocks are asynchronous
  real ring_phase;

  initial begin
    ring_phase = 0.1 + ($urandom % 9000) / 1000.0;
    forever #0.4445 clk = ~clk;
  end

  initial begin
    #(ring_phase);
    forever #5 ring_clk = ~ring_clk;
  end

  // control outputs
  wire [2:0] top_core = {op_tready, res_tvalid, res_tlast};
  wire [8*6-1:0] tile_core = {
    `TILE_CORE(0, 0), `TILE_CORE(0, 1), `TILE_CORE(0, 2), `TILE_CORE(0, 3),
    `TILE_CORE(1, 0), `TILE_CORE(1, 1), `TILE_CORE(1, 2), `TILE_CORE(1, 3)
  };
  wire [8*3-1:0] tile_ring = {
    `TILE_RING(0, 0), `TILE_RING(0, 1), `TILE_RING(0, 2), `TILE_RING(0, 3),
    `TILE_RING(1, 0), `TILE_RING(1, 1), `TILE_RING(1, 2), `TILE_RING(1, 3)
  };

  // checks in each domain from the end of its reset
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown = 0;

  task automatic report_unknown(string domain, string names, string value);
    if (unknown < 20) begin
      $display("four_state: %s output unknown at %0.3f ns: %s = %s", domain, $realtime, names, value);
    end
    unknown++;
  endtask

  always @(posedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(top_core)) report_unknown("clk", "{op_tready, res_tvalid, res_tlast}", $sformatf("%b", top_core));
      for (int tile = 0; tile < 8; tile++) begin
        if ($isunknown(tile_core[6*(7-tile) +: 6])) begin
          report_unknown("clk", $sformatf("tile (%0d, %0d) {a_out_ctrl, drain_out_valid, rst_out}", tile / 4, tile % 4),
            $sformatf("%b", tile_core[6*(7-tile) +: 6]));
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_clk", "ring_out_valid", $sformatf("%b", ring_out_valid));
      for (int tile = 0; tile < 8; tile++) begin
        if ($isunknown(tile_ring[3*(7-tile) +: 3])) begin
          report_unknown("ring_clk", $sformatf("tile (%0d, %0d) {ring_out_valid, ring_rst_out, ring_back_out_valid}", tile / 4, tile % 4),
            $sformatf("%b", tile_ring[3*(7-tile) +: 3]));
        end
      end
    end
  end

  // resets at their minimum lengths, both from time zero
  initial begin
    repeat (CORE_RESET_MIN) @(posedge clk);
    #0.1 rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (RING_RESET_MIN) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    ring_checked = 1'b1;
  end

  // stimulus
  logic [255:0] operands [2*TILE_BEATS];
  string operand_file;
  int results = 0;
  int lasts = 0;
  int ring_responses = 0;

  always @(posedge clk) begin
    if (res_tvalid === 1'b1 && res_tready) begin
      results++;
      lasts += int'(res_tlast === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_responses++;
  end

  initial begin
    if (!$value$plusargs("operands=%s", operand_file)) begin
      $fatal(1, "four_state: FAIL, no +operands=FILE");
    end
    $readmemh(operand_file, operands);
    wait (rst_n && ring_rst_n);

    // idle traffic
    repeat (IDLE_CYCLES) @(posedge clk);

    // one ring read of the top node's ID
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b1;
    ring_in_data = {RING_READ, 4'd0, 6'd0, TOP_ID};
    @(posedge ring_clk);
    #1 ring_in_data = 16'h0000;
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // one short tile and its results
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      op_tvalid = 1'b1;
      op_tdata = operands[beat];
      op_tlast = beat == TILE_BEATS - 1;
      do @(posedge clk); while (op_tready !== 1'b1);
      #0.1;
    end
    op_tvalid = 1'b0;
    op_tlast = 1'b0;
    op_tdata = 'x;

    for (int cycle = 0; cycle < RESULT_LIMIT && lasts == 0; cycle++) begin
      @(posedge clk);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknown == 0 && results == RESULT_BEATS && lasts == 1 && ring_responses == 2) begin
      $display("four_state: PASS, 0 unknown control outputs in %0d clk and %0d ring_clk cycles after reset",
        core_cycles, ring_cycles);
    end
    else begin
      $error("four_state: FAIL, %0d unknown control outputs in %0d clk and %0d ring_clk cycles after reset, %0d of %0d result beats, %0d ring flits back",
        unknown, core_cycles, ring_cycles, results, RESULT_BEATS, ring_responses);
    end
    $finish;
  end

endmodule
