module gemm_control (
  input  logic clk,
  input  logic rst,
  input  logic tile_loaded,
  input  logic split_done,
  input  logic products_done,
  input  logic recombiner_done,
  input  logic read_done,
  input  logic load_protocol_event,
  input  logic load_invalid_event,
  input  logic rounder_overflow_event,
  output logic split_start,
  output logic split_bank,
  output logic products_start,
  output logic rounder_start,
  output logic rounder_bank,
  output logic raw_release,
  output logic bank_release,
  output logic release_bank,
  output logic protocol_event,
  output logic invalid_event,
  output logic overflow_event
);

  logic loaded;
  logic split_busy;
  logic slices_full;
  logic sums_busy;

  // stage occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      split_busy <= 1'b0;
      slices_full <= 1'b0;
      sums_busy <= 1'b0;
    end
    else begin
      loaded <= tile_loaded | (loaded & ~split_start);
      split_busy <= split_start | (split_busy & ~split_done);
      slices_full <= split_done | (slices_full & ~products_done);
      sums_busy <= products_start | (sums_busy & ~read_done);
    end
  end

  // stage starts
  always_ff @(posedge clk) begin
    if (rst) begin
      split_start <= 1'b0;
      products_start <= 1'b0;
      rounder_start <= 1'b0;
    end
    else begin
      split_start <= loaded & ~split_busy & ~slices_full & ~split_start;
      products_start <= slices_full & ~sums_busy & ~products_start;
      rounder_start <= recombiner_done;
    end
  end

  // tile n uses bank n mod 2 in every stage
  always_ff @(posedge clk) begin
    if (rst) begin
      split_bank <= 1'b0;
      rounder_bank <= 1'b0;
    end
    else begin
      split_bank <= split_bank ^ split_done;
      rounder_bank <= rounder_bank ^ read_done;
    end
  end

  // releases to the load
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_release <= 1'b0;
      bank_release <= 1'b0;
      release_bank <= 1'b0;
    end
    else begin
      raw_release <= split_done;
      bank_release <= read_done;
      release_bank <= rounder_bank;
    end
  end

  // status events toward the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_event <= 1'b0;
      invalid_event <= 1'b0;
      overflow_event <= 1'b0;
    end
    else begin
      protocol_event <= load_protocol_event;
      invalid_event <= load_invalid_event;
      overflow_event <= rounder_overflow_event;
    end
  end

endmodule
