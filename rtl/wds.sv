// =============================================================================
// wds.sv  Weight decompression streamer top level
// =============================================================================

module wds
  import wds_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,

  input  logic                        dma_valid,
  input  logic                        dma_sot,
  input  logic                        dma_eot,
  input  logic                        dma_last,
  input  logic [BEAT_BITS-1:0]        dma_data,
  output logic                        dma_credit,

  input  logic                        rd_en,
  input  logic [READ_ADDR_BITS-1:0]   rd_addr,
  output logic [READ_BITS-1:0]        rd_data,

  output logic [HALVES-1:0]           seq_fill_valid,
  input  logic [HALVES-1:0]           seq_fill_ready,
  input  logic [HALVES-1:0]           seq_release_valid,
  output logic [HALVES-1:0]           seq_release_ready,

  input  logic                        ctrl_req,
  input  logic                        ctrl_we,
  input  logic [CTRL_ADDR_BITS-1:0]   ctrl_addr,
  input  logic [CTRL_DATA_BITS-1:0]   ctrl_wdata,
  output logic                        ctrl_ack,
  output logic [CTRL_DATA_BITS-1:0]   ctrl_rdata,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Each reset pin is synchronized into both domains. A crossing end stays in
  // reset while either pin is low.

  logic core_rst_n_core;
  logic cfg_rst_n_core;
  logic cfg_rst_n_cfg;
  logic core_rst_n_cfg;
  logic core_reset;
  logic core_xing_reset;
  logic cfg_reset;
  logic cfg_xing_reset;

  wds_sync core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (core_rst_n_core)
  );

  wds_sync cfg_reset_into_core_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (cfg_rst_n),
    .q         (cfg_rst_n_core)
  );

  wds_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .d         (cfg_rst_n),
    .q         (cfg_rst_n_cfg)
  );

  wds_sync core_reset_into_cfg_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (core_rst_n_cfg)
  );

  assign core_reset      = !core_rst_n_core;
  assign core_xing_reset = !core_rst_n_core || !cfg_rst_n_core;
  assign cfg_reset       = !cfg_rst_n_cfg;
  assign cfg_xing_reset  = !cfg_rst_n_cfg || !core_rst_n_cfg;

  // ===========================================================================
  // Ingress
  // ===========================================================================

  logic                 credit_enable;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_sot;
  logic                 beat_eot;
  logic                 beat_last;
  logic                 beat_ready;
  logic                 ingress_idle;

  wds_ingress ingress (
    .clk           (core_clk),
    .reset         (core_reset),
    .credit_enable (credit_enable),
    .dma_valid     (dma_valid),
    .dma_sot       (dma_sot),
    .dma_eot       (dma_eot),
    .dma_last      (dma_last),
    .dma_data      (dma_data),
    .dma_credit    (dma_credit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sot      (beat_sot),
    .beat_eot      (beat_eot),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .idle          (ingress_idle)
  );

  // ===========================================================================
  // Header parser
  // ===========================================================================

  logic                  payload_ready;
  logic                  payload_push;
  logic                  read_slot;
  logic [3:0]            read_group;
  logic                  read_advance;
  logic [39:0]           read_descriptors;
  logic                  palette_slot;
  logic [127:0]          palette;
  logic [1:0]            slot_complete;
  logic [1:0]            slot_ended;
  logic [1:0]            slot_last;
  logic [1:0][5:0]       slot_beats;
  logic                  tile_done;
  logic [ERROR_BITS-1:0] header_error;
  logic                  header_idle;

  wds_header header (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sot         (beat_sot),
    .beat_eot         (beat_eot),
    .beat_last        (beat_last),
    .beat_ready       (beat_ready),
    .payload_ready    (payload_ready),
    .payload_push     (payload_push),
    .read_slot        (read_slot),
    .read_group       (read_group),
    .read_advance     (read_advance),
    .read_descriptors (read_descriptors),
    .palette_slot     (palette_slot),
    .palette          (palette),
    .slot_complete    (slot_complete),
    .slot_ended       (slot_ended),
    .slot_last        (slot_last),
    .slot_beats       (slot_beats),
    .tile_done        (tile_done),
    .err_event        (header_error),
    .idle             (header_idle)
  );

  // ===========================================================================
  // Aligner
  // ===========================================================================

  logic [CONTROL_BITS-1:0]       control;
  logic [HALVES-1:0]             half_released;
  logic [5*BEAT_BITS-1:0]        ring_data;
  logic [127:0]                  issue_palette;
  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0][10:0]        issue_position;
  logic [LANES-1:0][2:0]         issue_mode;
  logic [LANES-1:0][6:0]         issue_length;
  logic [LANES-1:0][5:0]         issue_block;
  logic [LANES-1:0][3:0]         issue_slot;
  logic [LANES-1:0]              issue_half;
  logic [LANES-1:0]              issue_bad;
  logic [LANES-1:0]              issue_zero;
  logic [LANES-1:0]              issue_half_end;
  logic [LANES-1:0]              issue_tile_end;
  logic [ERROR_BITS-1:0]         aligner_error;
  logic                          aligner_idle;

  wds_aligner #(
    .LANES (LANES)
  ) aligner (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .enable           (control[0]),
    .half_released    (half_released),
    .payload_push     (payload_push),
    .payload_data     (beat_data),
    .payload_ready    (payload_ready),
    .read_slot        (read_slot),
    .read_group       (read_group),
    .read_advance     (read_advance),
    .read_descriptors (read_descriptors),
    .palette_slot     (palette_slot),
    .palette          (palette),
    .slot_complete    (slot_complete),
    .slot_ended       (slot_ended),
    .slot_last        (slot_last),
    .slot_beats       (slot_beats),
    .tile_done        (tile_done),
    .ring_data        (ring_data),
    .issue_palette    (issue_palette),
    .issue_valid      (issue_valid),
    .issue_position   (issue_position),
    .issue_mode       (issue_mode),
    .issue_length     (issue_length),
    .issue_block      (issue_block),
    .issue_slot       (issue_slot),
    .issue_half       (issue_half),
    .issue_bad        (issue_bad),
    .issue_zero       (issue_zero),
    .issue_half_end   (issue_half_end),
    .issue_tile_end   (issue_tile_end),
    .err_event        (aligner_error),
    .idle             (aligner_idle)
  );

  // ===========================================================================
  // Decoder lanes
  // ===========================================================================

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][BLOCK_BITS-1:0]  lane_data;
  logic [LANES-1:0][BLOCK_INDEX-1:0] lane_block;
  logic [LANES-1:0][SLOT_BITS-1:0]   lane_slot;
  logic [LANES-1:0]                  lane_half;
  logic [LANES-1:0]                  lane_bad;
  logic [LANES-1:0]                  lane_zero;
  logic [LANES-1:0]                  lane_half_end;
  logic [LANES-1:0]                  lane_tile_end;
  logic [LANES-1:0][ERROR_BITS-1:0]  lane_error;
  logic [LANES-1:0]                  lane_idle;

  for (genvar c = 0; c < LANES; c++) begin : lane

    logic            extract_valid;
    logic [127:0]    extract_bits;
    logic [2:0]      extract_mode;
    logic [6:0]      extract_length;
    logic [5:0]      extract_block;
    logic [3:0]      extract_slot;
    logic            extract_half;
    logic            extract_bad;
    logic            extract_zero;
    logic            extract_half_end;
    logic            extract_tile_end;
    logic            extract_idle;
    logic            decode_idle;

    wds_extract extract (
      .clk              (core_clk),
      .reset            (core_reset),
      .test_mode        (test_mode),
      .ring_data        (ring_data),
      .issue_valid      (issue_valid[c]),
      .issue_position   (issue_position[c]),
      .issue_mode       (issue_mode[c]),
      .issue_length     (issue_length[c]),
      .issue_block      (issue_block[c]),
      .issue_slot       (issue_slot[c]),
      .issue_half       (issue_half[c]),
      .issue_bad        (issue_bad[c]),
      .issue_zero       (issue_zero[c]),
      .issue_half_end   (issue_half_end[c]),
      .issue_tile_end   (issue_tile_end[c]),
      .extract_valid    (extract_valid),
      .extract_bits     (extract_bits),
      .extract_mode     (extract_mode),
      .extract_length   (extract_length),
      .extract_block    (extract_block),
      .extract_slot     (extract_slot),
      .extract_half     (extract_half),
      .extract_bad      (extract_bad),
      .extract_zero     (extract_zero),
      .extract_half_end (extract_half_end),
      .extract_tile_end (extract_tile_end),
      .idle             (extract_idle)
    );

    wds_lane #(
      .LANES (LANES)
    ) decode (
      .clk              (core_clk),
      .reset            (core_reset),
      .test_mode        (test_mode),
      .issue_palette    (issue_palette),
      .extract_valid    (extract_valid),
      .extract_bits     (extract_bits),
      .extract_mode     (extract_mode),
      .extract_length   (extract_length),
      .extract_block    (extract_block),
      .extract_slot     (extract_slot),
      .extract_half     (extract_half),
      .extract_bad      (extract_bad),
      .extract_zero     (extract_zero),
      .extract_half_end (extract_half_end),
      .extract_tile_end (extract_tile_end),
      .lane_valid       (lane_valid[c]),
      .lane_data        (lane_data[c]),
      .lane_block       (lane_block[c]),
      .lane_slot        (lane_slot[c]),
      .lane_half        (lane_half[c]),
      .lane_bad         (lane_bad[c]),
      .lane_zero        (lane_zero[c]),
      .lane_half_end    (lane_half_end[c]),
      .lane_tile_end    (lane_tile_end[c]),
      .err_event        (lane_error[c]),
      .idle             (decode_idle)
    );

    assign lane_idle[c] = extract_idle && decode_idle;

  end

  // ===========================================================================
  // Write steering and weight buffer
  // ===========================================================================

  logic [COLUMNS-1:0]                     write_valid;
  logic [COLUMNS-1:0]                     write_half;
  logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] write_address;
  logic [COLUMNS-1:0][BLOCK_BITS-1:0]     write_data;
  logic [HALVES-1:0]                      sequencer_owns;
  logic [TILE_COUNT_BITS-1:0]             tile_count;
  logic                                   steer_idle;

  wds_steer steer (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_block        (lane_block),
    .lane_slot         (lane_slot),
    .lane_half         (lane_half),
    .lane_bad          (lane_bad),
    .lane_zero         (lane_zero),
    .lane_half_end     (lane_half_end),
    .lane_tile_end     (lane_tile_end),
    .write_valid       (write_valid),
    .write_half        (write_half),
    .write_address     (write_address),
    .write_data        (write_data),
    .seq_fill_valid    (seq_fill_valid),
    .seq_fill_ready    (seq_fill_ready),
    .seq_release_valid (seq_release_valid),
    .sequencer_owns    (sequencer_owns),
    .half_released     (half_released),
    .tile_count        (tile_count),
    .idle              (steer_idle)
  );

  assign seq_release_ready = sequencer_owns;

  wds_buffer buffer (
    .clk            (core_clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_address  (write_address),
    .write_data     (write_data),
    .sequencer_owns (sequencer_owns),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data)
  );

  // ===========================================================================
  // Status gathering
  // ===========================================================================

  logic [ERROR_BITS-1:0] err_event;
  logic                  core_idle;

  always_comb begin
    err_event = header_error | aligner_error;
    for (int c = 0; c < LANES; c++) begin
      err_event = err_event | lane_error[c];
    end
  end

  assign core_idle = ingress_idle && header_idle && aligner_idle && &lane_idle && steer_idle;

  // ===========================================================================
  // Crossings and registers
  // ===========================================================================

  logic [CONTROL_BITS-1:0]    control_word;
  logic                       control_send;
  logic                       control_idle;
  logic [ERROR_BITS-1:0]      status_error;
  logic [TILE_COUNT_BITS-1:0] status_tiles;
  logic [HALVES-1:0]          status_owners;
  logic                       status_idle;
  logic                       status_delivered;
  logic                       status_valid;

  wds_cdc cdc (
    .core_clk          (core_clk),
    .core_xing_reset   (core_xing_reset),
    .err_event         (err_event),
    .tile_count        (tile_count),
    .sequencer_owns    (sequencer_owns),
    .core_idle         (core_idle),
    .control           (control),
    .control_delivered (credit_enable),
    .cfg_clk           (cfg_clk),
    .cfg_xing_reset    (cfg_xing_reset),
    .control_word      (control_word),
    .control_send      (control_send),
    .control_idle      (control_idle),
    .status_error      (status_error),
    .status_tiles      (status_tiles),
    .status_owners     (status_owners),
    .status_idle       (status_idle),
    .status_delivered  (status_delivered),
    .status_valid      (status_valid)
  );

  wds_regs regs (
    .clk              (cfg_clk),
    .reset            (cfg_reset),
    .xing_reset       (cfg_xing_reset),
    .ctrl_req         (ctrl_req),
    .ctrl_we          (ctrl_we),
    .ctrl_addr        (ctrl_addr),
    .ctrl_wdata       (ctrl_wdata),
    .ctrl_ack         (ctrl_ack),
    .ctrl_rdata       (ctrl_rdata),
    .control_word     (control_word),
    .control_send     (control_send),
    .control_idle     (control_idle),
    .status_error     (status_error),
    .status_tiles     (status_tiles),
    .status_owners    (status_owners),
    .status_idle      (status_idle),
    .status_delivered (status_delivered),
    .status_valid     (status_valid)
  );

endmodule
