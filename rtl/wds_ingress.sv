// =============================================================================
// wds_ingress.sv  DMA port, beat FIFO and credit return
// =============================================================================

module wds_ingress
  import wds_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 credit_enable,

  input  logic                 dma_valid,
  input  logic                 dma_sot,
  input  logic                 dma_eot,
  input  logic                 dma_last,
  input  logic [BEAT_BITS-1:0] dma_data,
  output logic                 dma_credit,

  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_sot,
  output logic                 beat_eot,
  output logic                 beat_last,
  input  logic                 beat_ready,

  output logic                 idle
);

  // Markers are kept as {last, eot, sot}
  localparam int MARKER_BITS = 3;

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic                   port_valid;
  logic [MARKER_BITS-1:0] port_marker;
  logic [BEAT_BITS-1:0]   port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dma_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_marker <= {dma_last, dma_eot, dma_sot};
    port_data   <= dma_data;
  end

  // ===========================================================================
  // Flow control
  // ===========================================================================

  // The fetch stage is the macro's registered read data, the skid register
  // catches it when the output register is held. A read is issued only when
  // one of the two will be free on the next edge.

  logic [FIFO_ADDR_BITS:0] write_pointer;
  logic [FIFO_ADDR_BITS:0] read_pointer;
  logic                    fifo_empty;
  logic                    fetch_valid;
  logic                    skid_valid;
  logic                    output_free;
  logic                    bypass;
  logic                    fifo_write;
  logic                    fifo_read;
  logic                    skid_load;

  assign fifo_empty  = write_pointer == read_pointer;
  assign output_free = !beat_valid || beat_ready;
  assign bypass      = port_valid && fifo_empty && !fetch_valid && !skid_valid && output_free;
  assign fifo_write  = port_valid && !bypass;
  assign fifo_read   = !fifo_empty && (output_free || !(skid_valid || fetch_valid));
  assign skid_load   = fetch_valid && (skid_valid || !output_free);

  // ===========================================================================
  // FIFO storage
  // ===========================================================================

  logic [BEAT_BITS-1:0]   fetch_data;
  logic [MARKER_BITS-1:0] fetch_marker;
  logic [MARKER_BITS-1:0] marker_store [FIFO_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (FIFO_ADDR_BITS+1)'(fifo_write);
      read_pointer  <= read_pointer + (FIFO_ADDR_BITS+1)'(fifo_read);
      fetch_valid   <= fifo_read;
    end
  end

  wds_fifo_ram fifo (
    .clk           (clk),
    .write_enable  (fifo_write),
    .write_address (write_pointer[FIFO_ADDR_BITS-1:0]),
    .write_data    (port_data),
    .read_enable   (fifo_read),
    .read_address  (read_pointer[FIFO_ADDR_BITS-1:0]),
    .read_data     (fetch_data)
  );

  // Marker store
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      marker_store[write_pointer[FIFO_ADDR_BITS-1:0]] <= port_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      fetch_marker <= marker_store[read_pointer[FIFO_ADDR_BITS-1:0]];
    end
  end

  // ===========================================================================
  // Skid register
  // ===========================================================================

  logic [BEAT_BITS-1:0]   skid_data;
  logic [MARKER_BITS-1:0] skid_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_valid && !output_free);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data   <= fetch_data;
      skid_marker <= fetch_marker;
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic [MARKER_BITS-1:0] beat_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= skid_valid || fetch_valid || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        beat_data   <= skid_data;
        beat_marker <= skid_marker;
      end else if (fetch_valid) begin
        beat_data   <= fetch_data;
        beat_marker <= fetch_marker;
      end else begin
        beat_data   <= port_data;
        beat_marker <= port_marker;
      end
    end
  end

  assign beat_sot  = beat_marker[0];
  assign beat_eot  = beat_marker[1];
  assign beat_last = beat_marker[2];

  // ===========================================================================
  // Credits
  // ===========================================================================

  // Each freed entry and each bypassed beat returns one credit. The two never
  // happen on one edge (a read needs a non-empty FIFO, a bypass an empty one),
  // and the counter drains one a cycle once the control word has arrived.

  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_return;
  logic                   credit_send;

  assign credit_return = bypass || fifo_read;
  assign credit_send   = credit_enable && credit_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_BITS'(FIFO_DEPTH);
      dma_credit   <= 1'b0;
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(credit_return) - CREDIT_BITS'(credit_send);
      dma_credit   <= credit_send;
    end
  end

  // ===========================================================================
  // Idle
  // ===========================================================================

  assign idle = !port_valid && fifo_empty && !fetch_valid && !skid_valid && !beat_valid;

endmodule
