// Parakeet-EPC node top

module epc_top #(
  parameter MAC_UNITS = 2
) (
  input          clk,
  input          hclk,
  input          rst_n,
  input          hresetn,
  input  [127:0] chan_in_data,
  input          chan_in_valid,
  output         chan_in_ready,
  output [127:0] prec_out_data,
  output         prec_out_valid,
  input          prec_out_ready,
  input  [127:0] up_rx_data,
  input          up_rx_valid,
  output         up_rx_credit,
  output [127:0] up_tx_data,
  output         up_tx_valid,
  input          up_tx_credit,
  output         up_node_ready,
  input          up_peer_ready,
  output [127:0] dn_tx_data,
  output         dn_tx_valid,
  input          dn_tx_credit,
  input  [127:0] dn_rx_data,
  input          dn_rx_valid,
  output         dn_rx_credit,
  output         dn_node_ready,
  input          dn_peer_ready,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input          scan_en,
  input          test_mode,
  input  [223:0] scan_in,
  output [223:0] scan_out
);

  // Core reset
  wire core_rst_n;

  epc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Registers
  wire        cfg_enable;
  wire [1:0]  cfg_role;
  wire [4:0]  cfg_layers;
  wire [31:0] cfg_sigma2;
  wire        cfg_loaded;
  wire        sequencer_busy;
  wire [4:0]  held_count;
  wire        up_link_up;
  wire        dn_link_up;
  wire [3:0]  error_set;
  wire [31:0] done_count;
  wire [31:0] abort_count;
  wire [5:0]  last_shift;
  wire        cfg_realign;
  wire [4:0]  cfg_next_subband;
  wire [4:0]  next_start;

  epc_registers u_registers (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_role       (cfg_role),
    .cfg_layers     (cfg_layers),
    .cfg_sigma2     (cfg_sigma2),
    .cfg_loaded     (cfg_loaded),
    .status_busy    (sequencer_busy),
    .status_held    (held_count),
    .status_up_link (up_link_up),
    .status_dn_link (dn_link_up),
    .error_set      (error_set),
    .done_count     (done_count),
    .abort_count    (abort_count),
    .last_shift     (last_shift),
    .status_next    (next_start),
    .cfg_realign    (cfg_realign),
    .cfg_next_subband (cfg_next_subband)
  );

  // Upstream link, west
  wire         up_node_ready_core;
  wire         up_peer_ready_core;
  wire         up_drop;
  wire         up_peer_down;
  wire         up_rx_valid_core;
  wire [127:0] up_rx_data_core;
  wire         up_rx_credit_core;
  wire         up_tx_valid_core;
  wire [127:0] up_tx_data_core;
  wire         up_tx_credit_core;
  wire         up_fifo_valid;
  wire [127:0] up_fifo_data;
  wire         up_fifo_pop;
  wire         up_fifo_ready;
  wire         up_head_valid;
  wire [127:0] up_head_data;
  wire         up_head_pop;
  wire         up_in_valid;
  wire [127:0] up_in_data;
  wire         up_in_ready;
  wire         up_send_valid;
  wire [127:0] up_send_data;
  wire         up_send_ready;
  wire         up_edge_valid;
  wire [127:0] up_edge_data;
  wire         up_edge_ready;
  wire         chain_abort;

  epc_port_link u_up_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rx_valid_pin   (up_rx_valid),
    .rx_data_pin    (up_rx_data),
    .rx_credit_pin  (up_rx_credit),
    .tx_valid_pin   (up_tx_valid),
    .tx_data_pin    (up_tx_data),
    .tx_credit_pin  (up_tx_credit),
    .node_ready_pin (up_node_ready),
    .peer_ready_pin (up_peer_ready),
    .link_up        (up_link_up),
    .rx_valid       (up_rx_valid_core),
    .rx_data        (up_rx_data_core),
    .rx_credit      (up_rx_credit_core),
    .tx_valid       (up_tx_valid_core),
    .tx_data        (up_tx_data_core),
    .tx_credit      (up_tx_credit_core),
    .node_ready     (up_node_ready_core),
    .peer_ready     (up_peer_ready_core)
  );

  epc_link_ready u_up_ready (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_ready   (cfg_loaded),
    .drop_request (up_drop),
    .peer_ready   (up_peer_ready_core),
    .node_ready   (up_node_ready_core),
    .link_up      (up_link_up),
    .peer_down    (up_peer_down)
  );

  epc_link_rx u_up_rx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .link_up   (up_link_up),
    .rx_valid  (up_rx_valid_core),
    .rx_data   (up_rx_data_core),
    .out_pop   (up_fifo_pop),
    .flush     (chain_abort),
    .credit    (up_rx_credit_core),
    .out_valid (up_fifo_valid),
    .out_data  (up_fifo_data)
  );

  // Take the received beats out of the FIFO into a skid buffer halfway to
  // the centre, where the parser reads their headers and decides on them
  assign up_fifo_pop = up_fifo_valid && up_fifo_ready;

  epc_strip_skid u_up_rx_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (up_fifo_valid),
    .in_data   (up_fifo_data),
    .in_ready  (up_fifo_ready),
    .out_valid (up_head_valid),
    .out_data  (up_head_data),
    .out_ready (up_head_pop)
  );

  // Hold framed beats in a skid buffer at the centre, so that the west
  // sender's ready reaches the framer from a register
  epc_strip_skid u_up_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (up_in_valid),
    .in_data   (up_in_data),
    .in_ready  (up_in_ready),
    .out_valid (up_send_valid),
    .out_data  (up_send_data),
    .out_ready (up_send_ready)
  );

  // Pass them through a second skid buffer halfway to the west end, where
  // the sender and the port registers stand
  epc_strip_skid u_up_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (up_send_valid),
    .in_data   (up_send_data),
    .in_ready  (up_send_ready),
    .out_valid (up_edge_valid),
    .out_data  (up_edge_data),
    .out_ready (up_edge_ready)
  );

  epc_link_tx u_up_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .link_up   (up_link_up),
    .credit_in (up_tx_credit_core),
    .in_valid  (up_edge_valid),
    .in_data   (up_edge_data),
    .in_ready  (up_edge_ready),
    .tx_valid  (up_tx_valid_core),
    .tx_data   (up_tx_data_core)
  );

  // Downstream link, east
  wire         dn_node_ready_core;
  wire         dn_peer_ready_core;
  wire         dn_drop;
  wire         dn_peer_down;
  wire         dn_rx_valid_core;
  wire [127:0] dn_rx_data_core;
  wire         dn_rx_credit_core;
  wire         dn_tx_valid_core;
  wire [127:0] dn_tx_data_core;
  wire         dn_tx_credit_core;
  wire         dn_fifo_valid;
  wire [127:0] dn_fifo_data;
  wire         dn_fifo_pop;
  wire         dn_in_valid;
  wire [127:0] dn_in_data;
  wire         dn_in_ready;
  wire         dn_send_valid;
  wire [127:0] dn_send_data;
  wire         dn_send_ready;
  wire         dn_edge_valid;
  wire [127:0] dn_edge_data;
  wire         dn_edge_ready;

  epc_port_link u_dn_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rx_valid_pin   (dn_rx_valid),
    .rx_data_pin    (dn_rx_data),
    .rx_credit_pin  (dn_rx_credit),
    .tx_valid_pin   (dn_tx_valid),
    .tx_data_pin    (dn_tx_data),
    .tx_credit_pin  (dn_tx_credit),
    .node_ready_pin (dn_node_ready),
    .peer_ready_pin (dn_peer_ready),
    .link_up        (dn_link_up),
    .rx_valid       (dn_rx_valid_core),
    .rx_data        (dn_rx_data_core),
    .rx_credit      (dn_rx_credit_core),
    .tx_valid       (dn_tx_valid_core),
    .tx_data        (dn_tx_data_core),
    .tx_credit      (dn_tx_credit_core),
    .node_ready     (dn_node_ready_core),
    .peer_ready     (dn_peer_ready_core)
  );

  epc_link_ready u_dn_ready (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_ready   (cfg_loaded),
    .drop_request (dn_drop),
    .peer_ready   (dn_peer_ready_core),
    .node_ready   (dn_node_ready_core),
    .link_up      (dn_link_up),
    .peer_down    (dn_peer_down)
  );

  epc_link_rx u_dn_rx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .link_up   (dn_link_up),
    .rx_valid  (dn_rx_valid_core),
    .rx_data   (dn_rx_data_core),
    .out_pop   (dn_fifo_pop),
    .flush     (chain_abort),
    .credit    (dn_rx_credit_core),
    .out_valid (dn_fifo_valid),
    .out_data  (dn_fifo_data)
  );

  // Hold the Gram beats likewise in front of the east sender, with a
  // second skid buffer halfway
  epc_strip_skid u_dn_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (dn_in_valid),
    .in_data   (dn_in_data),
    .in_ready  (dn_in_ready),
    .out_valid (dn_send_valid),
    .out_data  (dn_send_data),
    .out_ready (dn_send_ready)
  );

  epc_strip_skid u_dn_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (dn_send_valid),
    .in_data   (dn_send_data),
    .in_ready  (dn_send_ready),
    .out_valid (dn_edge_valid),
    .out_data  (dn_edge_data),
    .out_ready (dn_edge_ready)
  );

  epc_link_tx u_dn_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .link_up   (dn_link_up),
    .credit_in (dn_tx_credit_core),
    .in_valid  (dn_edge_valid),
    .in_data   (dn_edge_data),
    .in_ready  (dn_edge_ready),
    .tx_valid  (dn_tx_valid_core),
    .tx_data   (dn_tx_data_core)
  );

  // Sequencer interface
  wire                job_valid;
  wire                job_ready;
  wire [1:0]          job_kind;
  wire [4:0]          job_subband;
  wire [4:0]          job_layers;
  wire [31:0]         job_sigma2;
  wire                job_upstream;
  wire                job_send;
  wire                job_abort;
  wire                job_done;
  wire [5:0]          job_shift;
  wire [15:0]         job_lanes;
  wire                row_req;
  wire [3:0]          row_antenna;
  wire [1:0]          row_beat;
  wire                row_valid;
  wire [127:0]        row_data;
  wire                gin_valid;
  wire [127:0]        gin_data;
  wire                gin_pop;
  wire                gout_valid;
  wire [127:0]        gout_data;
  wire                gout_ready;
  wire                ein_valid;
  wire [127:0]        ein_data;
  wire                ein_pop;
  wire                eout_valid;
  wire [127:0]        eout_data;
  wire                eout_ready;
  wire                pout_valid;
  wire [127:0]        pout_data;
  wire                pout_ready;
  wire [4:0]          ring_width;
  wire                sequencer_bcast_valid;
  wire [3:0]          sequencer_bcast_op;
  wire [3:0]          sequencer_bcast_idx;
  wire [3:0]          sequencer_bcast_sel;
  wire [127:0]        sequencer_bcast_data;
  wire [15:0]         tile_gather_valid;
  wire [16*128-1:0]   tile_gather_data;
  wire [16*128-1:0]   gather_data;

  epc_sequencer #(
    .MAC_UNITS (MAC_UNITS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_kind          (job_kind),
    .job_subband       (job_subband),
    .job_layers        (job_layers),
    .job_sigma2        (job_sigma2),
    .job_upstream      (job_upstream),
    .job_send          (job_send),
    .job_abort         (job_abort),
    .job_done          (job_done),
    .job_shift         (job_shift),
    .row_req           (row_req),
    .row_antenna       (row_antenna),
    .row_beat          (row_beat),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .gin_valid         (gin_valid),
    .gin_data          (gin_data),
    .gin_pop           (gin_pop),
    .gout_valid        (gout_valid),
    .gout_data         (gout_data),
    .gout_ready        (gout_ready),
    .ein_valid         (ein_valid),
    .ein_data          (ein_data),
    .ein_pop           (ein_pop),
    .eout_valid        (eout_valid),
    .eout_data         (eout_data),
    .eout_ready        (eout_ready),
    .pout_valid        (pout_valid),
    .pout_data         (pout_data),
    .pout_ready        (pout_ready),
    .ring_width        (ring_width),
    .busy              (sequencer_busy),
    .tile_bcast_valid  (sequencer_bcast_valid),
    .tile_bcast_op     (sequencer_bcast_op),
    .tile_bcast_idx    (sequencer_bcast_idx),
    .tile_bcast_sel    (sequencer_bcast_sel),
    .tile_bcast_data   (sequencer_bcast_data),
    .tile_gather_data  (gather_data)
  );

  // Channel rows in
  wire         chan_ready_next;
  wire         chan_ready_now;
  wire         chan_beat_valid;
  wire [127:0] chan_beat_data;

  epc_port_chan_in u_chan_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .chan_in_valid (chan_in_valid),
    .chan_in_data  (chan_in_data),
    .chan_in_ready (chan_in_ready),
    .ready_next    (chan_ready_next),
    .ready_now     (chan_ready_now),
    .beat_valid    (chan_beat_valid),
    .beat_data     (chan_beat_data)
  );

  // Subband slots
  wire [17:0] slot_free;
  wire [17:0] slot_arriving;
  wire [17:0] slot_complete;
  wire [17:0] slot_sent;
  wire [17:0] slot_oldest;
  wire        sent_two;
  wire [4:0]  freed_count;
  wire        arrive_valid;
  wire [4:0]  arrive_slot;
  wire        complete_valid;
  wire [4:0]  complete_slot;
  wire        start_valid;
  wire [4:0]  start_slot;
  wire        start_final;
  wire        finish_valid;
  wire [4:0]  finish_slot;
  wire        abort_valid;
  wire [4:0]  abort_subband;
  wire        pass_valid;
  wire [17:0] pass_mask;
  wire [17:0] gram_hot;
  wire [17:0] gram_earlier;
  wire        stage_valid;
  wire [4:0]  stage_slot;

  epc_strip_slots u_slots (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_slot    (arrive_slot),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .stage_valid    (stage_valid),
    .stage_slot     (stage_slot),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_final    (start_final),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .abort_valid    (abort_valid),
    .abort_slot     (abort_subband),
    .pass_valid     (pass_valid),
    .pass_mask      (pass_mask),
    .clear_all      (chain_abort),
    .query_hot      (gram_hot),
    .earlier        (gram_earlier),
    .oldest         (slot_oldest),
    .free           (slot_free),
    .arriving       (slot_arriving),
    .complete       (slot_complete),
    .sent           (slot_sent),
    .sent_two       (sent_two),
    .held_count     (held_count),
    .freed_count    (freed_count)
  );

  // Channel row buffer, with the spare words for staged D beats
  wire         spare_req;
  wire         spare_enable;
  wire         spare_write;
  wire [2:0]   spare_addr;
  wire [127:0] spare_wdata;
  wire         spare_grant;
  wire [127:0] spare_rdata;

  epc_chan_buffer u_chan_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_ready     (cfg_loaded),
    .beat_valid     (chan_beat_valid),
    .beat_data      (chan_beat_data),
    .ready_now      (chan_ready_now),
    .ready_next     (chan_ready_next),
    .slot_free      (slot_free),
    .arrive_valid   (arrive_valid),
    .arrive_slot    (arrive_slot),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .next_start     (next_start),
    .realign        (cfg_realign),
    .realign_slot   (cfg_next_subband),
    .read_slot      (job_subband),
    .read_lanes     (job_lanes),
    .row_req        (row_req),
    .row_antenna    (row_antenna),
    .row_beat       (row_beat),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .spare_req        (spare_req),
    .spare_enable     (spare_enable),
    .spare_write      (spare_write),
    .spare_addr       (spare_addr),
    .spare_wdata      (spare_wdata),
    .spare_grant      (spare_grant),
    .spare_rdata      (spare_rdata)
  );

  // Upstream parser and Gram staging
  wire         gram_allowed;
  wire         gram_head;
  wire         gram_abort_head;
  wire [4:0]   gram_subband;
  wire [4:0]   gram_layers;
  wire         gram_unknown;
  wire         gram_take_job;
  wire         gram_take_stage;
  wire         gram_take_drop;
  wire         gram_take_done;
  wire         gram_rx_direct_valid;
  wire [127:0] gram_rx_direct_data;
  wire         gram_rx_direct_ready;
  wire         gram_rx_stage_valid;
  wire [127:0] gram_rx_stage_data;
  wire         gram_rx_stage_ready;
  wire         gram_stage_can_alloc;
  wire         gram_stage_ready;
  wire [4:0]   gram_stage_subband;
  wire [4:0]   gram_stage_layers;
  wire         gram_stage_alloc;
  wire         gram_stage_read_start;
  wire         stream_abort;
  wire         gram_out_valid;
  wire [127:0] gram_out_data;
  wire         gram_out_ready;
  wire         gin_clear;

  epc_strip_gram_rx u_gram_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .gram_allowed  (gram_allowed),
    .fifo_valid    (up_head_valid),
    .fifo_data     (up_head_data),
    .fifo_pop      (up_head_pop),
    .head_gram     (gram_head),
    .head_abort    (gram_abort_head),
    .head_subband  (gram_subband),
    .head_hot      (gram_hot),
    .head_layers   (gram_layers),
    .unknown       (gram_unknown),
    .take_job      (gram_take_job),
    .take_stage    (gram_take_stage),
    .take_drop     (gram_take_drop),
    .take_done     (gram_take_done),
    .abort_valid   (abort_valid),
    .abort_subband (abort_subband),
    .direct_valid  (gram_rx_direct_valid),
    .direct_data   (gram_rx_direct_data),
    .direct_ready  (gram_rx_direct_ready),
    .stage_valid   (gram_rx_stage_valid),
    .stage_data    (gram_rx_stage_data),
    .stage_ready   (gram_rx_stage_ready)
  );

  epc_staging_gram u_gram_staging (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .alloc         (gram_stage_alloc),
    .alloc_subband (gram_subband),
    .alloc_layers  (gram_layers),
    .can_alloc     (gram_stage_can_alloc),
    .ready_valid   (gram_stage_ready),
    .ready_subband (gram_stage_subband),
    .ready_layers  (gram_stage_layers),
    .abort_valid   (abort_valid),
    .abort_subband (abort_subband),
    .in_valid      (gram_rx_stage_valid),
    .in_data       (gram_rx_stage_data),
    .in_ready      (gram_rx_stage_ready),
    .direct_valid  (gram_rx_direct_valid),
    .direct_data   (gram_rx_direct_data),
    .direct_ready  (gram_rx_direct_ready),
    .read_start    (gram_stage_read_start),
    .stop          (stream_abort),
    .out_valid     (gram_out_valid),
    .out_data      (gram_out_data),
    .out_pop       (gram_out_ready)
  );

  // Mark the slot of a staged Gram message
  assign stage_valid = gram_stage_alloc;
  assign stage_slot = gram_subband;

  // Carry the Gram beats from the queue beside the bank to the sequencer
  // through a slice halfway. The sequencer reads them only after its own
  // Gram sum, so the slice costs no cycle.
  assign gin_clear = chain_abort || stream_abort;

  epc_strip_skid u_gin_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (gin_clear),
    .in_valid  (gram_out_valid),
    .in_data   (gram_out_data),
    .in_ready  (gram_out_ready),
    .out_valid (gin_valid),
    .out_data  (gin_data),
    .out_ready (gin_pop)
  );

  // Downstream parser and eigenvector staging
  wire         forward;
  wire         eigen_head;
  wire         eigen_abort_head;
  wire [4:0]   eigen_subband;
  wire [17:0]  eigen_hot;
  wire [4:0]   eigen_layers;
  wire [5:0]   eigen_shift;
  wire         eigen_unknown;
  wire         eigen_take_job;
  wire         eigen_take_stage;
  wire         eigen_take_drop;
  wire         eigen_take_done;
  wire         eigen_rx_direct_valid;
  wire [127:0] eigen_rx_direct_data;
  wire         eigen_rx_direct_ready;
  wire         eigen_rx_stage_valid;
  wire [127:0] eigen_rx_stage_data;
  wire         eigen_rx_stage_ready;
  wire         onward_valid;
  wire [127:0] onward_data;
  wire         onward_last;
  wire         onward_ready;
  wire         forwarded_valid;
  wire [127:0] forwarded_data;
  wire         forwarded_last;
  wire         forwarded_ready;
  wire         eigen_stage_can_alloc;
  wire         eigen_stage_ready;
  wire [4:0]   eigen_stage_subband;
  wire [4:0]   eigen_stage_layers;
  wire [5:0]   eigen_stage_shift;
  wire         eigen_stage_alloc;
  wire         eigen_stage_read_start;

  epc_strip_eigen_rx u_eigen_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .forward       (forward),
    .fifo_valid    (dn_fifo_valid),
    .fifo_data     (dn_fifo_data),
    .fifo_pop      (dn_fifo_pop),
    .head_eigen    (eigen_head),
    .head_abort    (eigen_abort_head),
    .head_subband  (eigen_subband),
    .head_hot      (eigen_hot),
    .head_layers   (eigen_layers),
    .head_shift    (eigen_shift),
    .unknown       (eigen_unknown),
    .take_job      (eigen_take_job),
    .take_stage    (eigen_take_stage),
    .take_drop     (eigen_take_drop),
    .take_done     (eigen_take_done),
    .abort_valid   (abort_valid),
    .abort_subband (abort_subband),
    .direct_valid  (eigen_rx_direct_valid),
    .direct_data   (eigen_rx_direct_data),
    .direct_ready  (eigen_rx_direct_ready),
    .stage_valid   (eigen_rx_stage_valid),
    .stage_data    (eigen_rx_stage_data),
    .stage_ready   (eigen_rx_stage_ready),
    .onward_valid     (onward_valid),
    .onward_data      (onward_data),
    .onward_last      (onward_last),
    .onward_ready     (onward_ready)
  );

  epc_staging_eigen u_eigen_staging (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .alloc         (eigen_stage_alloc),
    .alloc_subband (eigen_subband),
    .alloc_layers  (eigen_layers),
    .alloc_shift   (eigen_shift),
    .can_alloc     (eigen_stage_can_alloc),
    .ready_valid   (eigen_stage_ready),
    .ready_subband (eigen_stage_subband),
    .ready_layers  (eigen_stage_layers),
    .ready_shift   (eigen_stage_shift),
    .abort_valid   (abort_valid),
    .abort_subband (abort_subband),
    .in_valid      (eigen_rx_stage_valid),
    .in_data       (eigen_rx_stage_data),
    .in_ready      (eigen_rx_stage_ready),
    .direct_valid  (eigen_rx_direct_valid),
    .direct_data   (eigen_rx_direct_data),
    .direct_ready  (eigen_rx_direct_ready),
    .read_start    (eigen_stage_read_start),
    .stop          (stream_abort),
    .out_valid     (ein_valid),
    .out_data      (ein_data),
    .out_pop       (ein_pop),
    .spare_req       (spare_req),
    .spare_enable    (spare_enable),
    .spare_write     (spare_write),
    .spare_addr      (spare_addr),
    .spare_wdata     (spare_wdata),
    .spare_grant     (spare_grant),
    .spare_rdata     (spare_rdata)
  );

  // Carry forwarded beats from the east to the framer through a skid
  // buffer, so that the parser sees the framer's ready from a register
  epc_strip_skid #(
    .WIDTH (129)
  ) u_onward_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (chain_abort),
    .in_valid  (onward_valid),
    .in_data   ({onward_last, onward_data}),
    .in_ready  (onward_ready),
    .out_valid (forwarded_valid),
    .out_data  ({forwarded_last, forwarded_data}),
    .out_ready (forwarded_ready)
  );

  // Message framers
  wire       dn_abort_busy;
  wire       up_abort_busy;
  wire       dn_job_open;
  wire       up_job_open;
  wire       dn_abort_request;
  wire       up_abort_request;
  wire [4:0] message_layers;

  epc_strip_gram_tx u_gram_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .job_open      (dn_job_open),
    .job_subband   (job_subband),
    .job_layers    (job_layers),
    .job_abort     (stream_abort),
    .abort_request (dn_abort_request),
    .abort_subband (abort_subband),
    .abort_layers  (message_layers),
    .abort_busy    (dn_abort_busy),
    .gout_valid    (gout_valid),
    .gout_data     (gout_data),
    .gout_ready    (gout_ready),
    .tx_valid      (dn_in_valid),
    .tx_data       (dn_in_data),
    .tx_ready      (dn_in_ready)
  );

  epc_strip_eigen_tx u_eigen_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (chain_abort),
    .job_open      (up_job_open),
    .job_subband   (job_subband),
    .job_layers    (job_layers),
    .job_shift     (job_shift),
    .job_abort     (stream_abort),
    .abort_request (up_abort_request),
    .abort_subband (abort_subband),
    .abort_layers  (message_layers),
    .abort_busy    (up_abort_busy),
    .onward_valid  (forwarded_valid),
    .onward_data   (forwarded_data),
    .onward_last   (forwarded_last),
    .onward_ready  (forwarded_ready),
    .eout_valid    (eout_valid),
    .eout_data     (eout_data),
    .eout_ready    (eout_ready),
    .tx_valid      (up_in_valid),
    .tx_data       (up_in_data),
    .tx_ready      (up_in_ready)
  );

  // Precoder rows out
  wire prec_open;
  wire prec_close;

  epc_port_prec_out u_prec_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .prec_out_valid (prec_out_valid),
    .prec_out_data  (prec_out_data),
    .prec_out_ready (prec_out_ready),
    .job_open       (prec_open),
    .job_close      (prec_close),
    .job_abort      (stream_abort),
    .pout_valid     (pout_valid),
    .pout_data      (pout_data),
    .pout_ready     (pout_ready)
  );

  // Job choice, aborts and counters
  epc_strip_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_role          (cfg_role),
    .cfg_layers        (cfg_layers),
    .cfg_sigma2        (cfg_sigma2),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_kind          (job_kind),
    .job_subband       (job_subband),
    .job_layers        (job_layers),
    .job_sigma2        (job_sigma2),
    .job_upstream      (job_upstream),
    .job_send          (job_send),
    .job_abort         (job_abort),
    .job_done          (job_done),
    .job_shift         (job_shift),
    .job_lanes         (job_lanes),
    .slot_free         (slot_free),
    .slot_arriving     (slot_arriving),
    .slot_complete     (slot_complete),
    .slot_sent         (slot_sent),
    .slot_oldest       (slot_oldest),
    .sent_two          (sent_two),
    .freed_count       (freed_count),
    .next_start        (next_start),
    .start_valid       (start_valid),
    .start_slot        (start_slot),
    .start_final       (start_final),
    .finish_valid      (finish_valid),
    .finish_slot       (finish_slot),
    .abort_valid       (abort_valid),
    .abort_subband     (abort_subband),
    .pass_valid        (pass_valid),
    .pass_mask         (pass_mask),
    .gram_earlier      (gram_earlier),
    .chain_abort       (chain_abort),
    .gram_head         (gram_head),
    .gram_abort_head   (gram_abort_head),
    .gram_subband      (gram_subband),
    .gram_hot          (gram_hot),
    .gram_layers       (gram_layers),
    .gram_unknown      (gram_unknown),
    .gram_take_job     (gram_take_job),
    .gram_take_stage   (gram_take_stage),
    .gram_take_drop    (gram_take_drop),
    .gram_take_done    (gram_take_done),
    .eigen_head        (eigen_head),
    .eigen_abort_head  (eigen_abort_head),
    .eigen_subband     (eigen_subband),
    .eigen_hot         (eigen_hot),
    .eigen_layers      (eigen_layers),
    .eigen_shift       (eigen_shift),
    .eigen_unknown     (eigen_unknown),
    .eigen_take_job    (eigen_take_job),
    .eigen_take_stage  (eigen_take_stage),
    .eigen_take_drop   (eigen_take_drop),
    .eigen_take_done   (eigen_take_done),
    .forward           (forward),
    .gram_allowed      (gram_allowed),
    .gram_stage_can_alloc  (gram_stage_can_alloc),
    .gram_stage_ready      (gram_stage_ready),
    .gram_stage_subband    (gram_stage_subband),
    .gram_stage_layers     (gram_stage_layers),
    .gram_stage_alloc      (gram_stage_alloc),
    .gram_stage_read_start (gram_stage_read_start),
    .eigen_stage_can_alloc  (eigen_stage_can_alloc),
    .eigen_stage_ready      (eigen_stage_ready),
    .eigen_stage_subband    (eigen_stage_subband),
    .eigen_stage_layers     (eigen_stage_layers),
    .eigen_stage_shift      (eigen_stage_shift),
    .eigen_stage_alloc      (eigen_stage_alloc),
    .eigen_stage_read_start (eigen_stage_read_start),
    .dn_abort_busy     (dn_abort_busy),
    .up_abort_busy     (up_abort_busy),
    .dn_job_open       (dn_job_open),
    .up_job_open       (up_job_open),
    .prec_open         (prec_open),
    .prec_close        (prec_close),
    .stream_abort      (stream_abort),
    .dn_abort_request  (dn_abort_request),
    .up_abort_request  (up_abort_request),
    .message_layers    (message_layers),
    .up_peer_down      (up_peer_down),
    .dn_peer_down      (dn_peer_down),
    .up_drop           (up_drop),
    .dn_drop           (dn_drop),
    .error_set         (error_set),
    .done_count        (done_count),
    .abort_count       (abort_count),
    .last_shift        (last_shift)
  );

  // Fan the broadcast out, one register copy for each column pair of tiles
  wire [3:0]   fan_valid;
  wire [15:0]  fan_op;
  wire [15:0]  fan_idx;
  wire [15:0]  fan_sel;
  wire [511:0] fan_data;

  genvar copy;
  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_fanout
      epc_strip_broadcast u_broadcast (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (sequencer_bcast_valid),
        .in_op     (sequencer_bcast_op),
        .in_idx    (sequencer_bcast_idx),
        .in_sel    (sequencer_bcast_sel),
        .in_data   (sequencer_bcast_data),
        .out_valid (fan_valid[copy]),
        .out_op    (fan_op[copy*4 +: 4]),
        .out_idx   (fan_idx[copy*4 +: 4]),
        .out_sel   (fan_sel[copy*4 +: 4]),
        .out_data  (fan_data[copy*128 +: 128])
      );
    end
  endgenerate

  // Register the gather buses twice on their way to the sequencer, first
  // beside each column pair of tiles and then halfway to the centre, so
  // that no bus from the outer tiles crosses more than half of its run in
  // one cycle. The inner pairs take the same two stages, which keeps the
  // latency of every tile equal.
  wire [16*128-1:0] gather_near;
  wire [15:0]       gather_near_valid;

  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_gather
      epc_strip_gather #(
        .PASS_VALID (1)
      ) u_gather (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  ({tile_gather_valid[9 + 2*copy], tile_gather_valid[8 + 2*copy],
                     tile_gather_valid[1 + 2*copy], tile_gather_valid[2*copy]}),
        .in_data   ({tile_gather_data[128*(9 + 2*copy) +: 128], tile_gather_data[128*(8 + 2*copy) +: 128],
                     tile_gather_data[128*(1 + 2*copy) +: 128], tile_gather_data[128*(2*copy) +: 128]}),
        .out_valid ({gather_near_valid[9 + 2*copy], gather_near_valid[8 + 2*copy],
                     gather_near_valid[1 + 2*copy], gather_near_valid[2*copy]}),
        .out_data  ({gather_near[128*(9 + 2*copy) +: 128], gather_near[128*(8 + 2*copy) +: 128],
                     gather_near[128*(1 + 2*copy) +: 128], gather_near[128*(2*copy) +: 128]})
      );

      epc_strip_gather u_relay (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  ({gather_near_valid[9 + 2*copy], gather_near_valid[8 + 2*copy],
                     gather_near_valid[1 + 2*copy], gather_near_valid[2*copy]}),
        .in_data   ({gather_near[128*(9 + 2*copy) +: 128], gather_near[128*(8 + 2*copy) +: 128],
                     gather_near[128*(1 + 2*copy) +: 128], gather_near[128*(2*copy) +: 128]}),
        .out_valid (),
        .out_data  ({gather_data[128*(9 + 2*copy) +: 128], gather_data[128*(8 + 2*copy) +: 128],
                     gather_data[128*(1 + 2*copy) +: 128], gather_data[128*(2*copy) +: 128]})
      );
    end
  endgenerate

  // Ring and partner connections
  wire [16*105-1:0] ring_out;
  wire [16*105-1:0] ring_in;
  wire [16*101-1:0] pair_out;

  epc_strip_ring u_ring (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ring_width (ring_width),
    .ring_out   (ring_out),
    .ring_in    (ring_in)
  );

  // Tiles t0 to t7 (indices 0 to 7) and b0 to b7 (8 to 15). A hardened
  // block takes no parameter override, so the tile's own MAC_UNITS default
  // must equal the sequencer's.
  epc_tile u_tile_t0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd0),
    .bcast_valid    (fan_valid[0]),
    .bcast_op       (fan_op[3:0]),
    .bcast_idx      (fan_idx[3:0]),
    .bcast_sel      (fan_sel[3:0]),
    .bcast_data     (fan_data[127:0]),
    .gather_valid   (tile_gather_valid[0]),
    .gather_data    (tile_gather_data[127:0]),
    .ring_in_valid  (ring_in[104]),
    .ring_in_idx    (ring_in[103:100]),
    .ring_in_tag    (ring_in[99:96]),
    .ring_in_data   (ring_in[95:0]),
    .ring_out_valid (ring_out[104]),
    .ring_out_idx   (ring_out[103:100]),
    .ring_out_tag   (ring_out[99:96]),
    .ring_out_data  (ring_out[95:0]),
    .pair_in_valid  (pair_out[908]),
    .pair_in_idx    (pair_out[907:904]),
    .pair_in_data   (pair_out[903:808]),
    .pair_out_valid (pair_out[100]),
    .pair_out_idx   (pair_out[99:96]),
    .pair_out_data  (pair_out[95:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0])
  );

  epc_tile u_tile_t1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd1),
    .bcast_valid    (fan_valid[0]),
    .bcast_op       (fan_op[3:0]),
    .bcast_idx      (fan_idx[3:0]),
    .bcast_sel      (fan_sel[3:0]),
    .bcast_data     (fan_data[127:0]),
    .gather_valid   (tile_gather_valid[1]),
    .gather_data    (tile_gather_data[255:128]),
    .ring_in_valid  (ring_in[209]),
    .ring_in_idx    (ring_in[208:205]),
    .ring_in_tag    (ring_in[204:201]),
    .ring_in_data   (ring_in[200:105]),
    .ring_out_valid (ring_out[209]),
    .ring_out_idx   (ring_out[208:205]),
    .ring_out_tag   (ring_out[204:201]),
    .ring_out_data  (ring_out[200:105]),
    .pair_in_valid  (pair_out[1009]),
    .pair_in_idx    (pair_out[1008:1005]),
    .pair_in_data   (pair_out[1004:909]),
    .pair_out_valid (pair_out[201]),
    .pair_out_idx   (pair_out[200:197]),
    .pair_out_data  (pair_out[196:101]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12])
  );

  epc_tile u_tile_t2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd2),
    .bcast_valid    (fan_valid[1]),
    .bcast_op       (fan_op[7:4]),
    .bcast_idx      (fan_idx[7:4]),
    .bcast_sel      (fan_sel[7:4]),
    .bcast_data     (fan_data[255:128]),
    .gather_valid   (tile_gather_valid[2]),
    .gather_data    (tile_gather_data[383:256]),
    .ring_in_valid  (ring_in[314]),
    .ring_in_idx    (ring_in[313:310]),
    .ring_in_tag    (ring_in[309:306]),
    .ring_in_data   (ring_in[305:210]),
    .ring_out_valid (ring_out[314]),
    .ring_out_idx   (ring_out[313:310]),
    .ring_out_tag   (ring_out[309:306]),
    .ring_out_data  (ring_out[305:210]),
    .pair_in_valid  (pair_out[1110]),
    .pair_in_idx    (pair_out[1109:1106]),
    .pair_in_data   (pair_out[1105:1010]),
    .pair_out_valid (pair_out[302]),
    .pair_out_idx   (pair_out[301:298]),
    .pair_out_data  (pair_out[297:202]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24])
  );

  epc_tile u_tile_t3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd3),
    .bcast_valid    (fan_valid[1]),
    .bcast_op       (fan_op[7:4]),
    .bcast_idx      (fan_idx[7:4]),
    .bcast_sel      (fan_sel[7:4]),
    .bcast_data     (fan_data[255:128]),
    .gather_valid   (tile_gather_valid[3]),
    .gather_data    (tile_gather_data[511:384]),
    .ring_in_valid  (ring_in[419]),
    .ring_in_idx    (ring_in[418:415]),
    .ring_in_tag    (ring_in[414:411]),
    .ring_in_data   (ring_in[410:315]),
    .ring_out_valid (ring_out[419]),
    .ring_out_idx   (ring_out[418:415]),
    .ring_out_tag   (ring_out[414:411]),
    .ring_out_data  (ring_out[410:315]),
    .pair_in_valid  (pair_out[1211]),
    .pair_in_idx    (pair_out[1210:1207]),
    .pair_in_data   (pair_out[1206:1111]),
    .pair_out_valid (pair_out[403]),
    .pair_out_idx   (pair_out[402:399]),
    .pair_out_data  (pair_out[398:303]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36])
  );

  epc_tile u_tile_t4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd4),
    .bcast_valid    (fan_valid[2]),
    .bcast_op       (fan_op[11:8]),
    .bcast_idx      (fan_idx[11:8]),
    .bcast_sel      (fan_sel[11:8]),
    .bcast_data     (fan_data[383:256]),
    .gather_valid   (tile_gather_valid[4]),
    .gather_data    (tile_gather_data[639:512]),
    .ring_in_valid  (ring_in[524]),
    .ring_in_idx    (ring_in[523:520]),
    .ring_in_tag    (ring_in[519:516]),
    .ring_in_data   (ring_in[515:420]),
    .ring_out_valid (ring_out[524]),
    .ring_out_idx   (ring_out[523:520]),
    .ring_out_tag   (ring_out[519:516]),
    .ring_out_data  (ring_out[515:420]),
    .pair_in_valid  (pair_out[1312]),
    .pair_in_idx    (pair_out[1311:1308]),
    .pair_in_data   (pair_out[1307:1212]),
    .pair_out_valid (pair_out[504]),
    .pair_out_idx   (pair_out[503:500]),
    .pair_out_data  (pair_out[499:404]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:48]),
    .scan_out       (scan_out[59:48])
  );

  epc_tile u_tile_t5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd5),
    .bcast_valid    (fan_valid[2]),
    .bcast_op       (fan_op[11:8]),
    .bcast_idx      (fan_idx[11:8]),
    .bcast_sel      (fan_sel[11:8]),
    .bcast_data     (fan_data[383:256]),
    .gather_valid   (tile_gather_valid[5]),
    .gather_data    (tile_gather_data[767:640]),
    .ring_in_valid  (ring_in[629]),
    .ring_in_idx    (ring_in[628:625]),
    .ring_in_tag    (ring_in[624:621]),
    .ring_in_data   (ring_in[620:525]),
    .ring_out_valid (ring_out[629]),
    .ring_out_idx   (ring_out[628:625]),
    .ring_out_tag   (ring_out[624:621]),
    .ring_out_data  (ring_out[620:525]),
    .pair_in_valid  (pair_out[1413]),
    .pair_in_idx    (pair_out[1412:1409]),
    .pair_in_data   (pair_out[1408:1313]),
    .pair_out_valid (pair_out[605]),
    .pair_out_idx   (pair_out[604:601]),
    .pair_out_data  (pair_out[600:505]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:60]),
    .scan_out       (scan_out[71:60])
  );

  epc_tile u_tile_t6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd6),
    .bcast_valid    (fan_valid[3]),
    .bcast_op       (fan_op[15:12]),
    .bcast_idx      (fan_idx[15:12]),
    .bcast_sel      (fan_sel[15:12]),
    .bcast_data     (fan_data[511:384]),
    .gather_valid   (tile_gather_valid[6]),
    .gather_data    (tile_gather_data[895:768]),
    .ring_in_valid  (ring_in[734]),
    .ring_in_idx    (ring_in[733:730]),
    .ring_in_tag    (ring_in[729:726]),
    .ring_in_data   (ring_in[725:630]),
    .ring_out_valid (ring_out[734]),
    .ring_out_idx   (ring_out[733:730]),
    .ring_out_tag   (ring_out[729:726]),
    .ring_out_data  (ring_out[725:630]),
    .pair_in_valid  (pair_out[1514]),
    .pair_in_idx    (pair_out[1513:1510]),
    .pair_in_data   (pair_out[1509:1414]),
    .pair_out_valid (pair_out[706]),
    .pair_out_idx   (pair_out[705:702]),
    .pair_out_data  (pair_out[701:606]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[83:72]),
    .scan_out       (scan_out[83:72])
  );

  epc_tile u_tile_t7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd7),
    .bcast_valid    (fan_valid[3]),
    .bcast_op       (fan_op[15:12]),
    .bcast_idx      (fan_idx[15:12]),
    .bcast_sel      (fan_sel[15:12]),
    .bcast_data     (fan_data[511:384]),
    .gather_valid   (tile_gather_valid[7]),
    .gather_data    (tile_gather_data[1023:896]),
    .ring_in_valid  (ring_in[839]),
    .ring_in_idx    (ring_in[838:835]),
    .ring_in_tag    (ring_in[834:831]),
    .ring_in_data   (ring_in[830:735]),
    .ring_out_valid (ring_out[839]),
    .ring_out_idx   (ring_out[838:835]),
    .ring_out_tag   (ring_out[834:831]),
    .ring_out_data  (ring_out[830:735]),
    .pair_in_valid  (pair_out[1615]),
    .pair_in_idx    (pair_out[1614:1611]),
    .pair_in_data   (pair_out[1610:1515]),
    .pair_out_valid (pair_out[807]),
    .pair_out_idx   (pair_out[806:803]),
    .pair_out_data  (pair_out[802:707]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:84]),
    .scan_out       (scan_out[95:84])
  );

  epc_tile u_tile_b0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd8),
    .bcast_valid    (fan_valid[0]),
    .bcast_op       (fan_op[3:0]),
    .bcast_idx      (fan_idx[3:0]),
    .bcast_sel      (fan_sel[3:0]),
    .bcast_data     (fan_data[127:0]),
    .gather_valid   (tile_gather_valid[8]),
    .gather_data    (tile_gather_data[1151:1024]),
    .ring_in_valid  (ring_in[944]),
    .ring_in_idx    (ring_in[943:940]),
    .ring_in_tag    (ring_in[939:936]),
    .ring_in_data   (ring_in[935:840]),
    .ring_out_valid (ring_out[944]),
    .ring_out_idx   (ring_out[943:940]),
    .ring_out_tag   (ring_out[939:936]),
    .ring_out_data  (ring_out[935:840]),
    .pair_in_valid  (pair_out[100]),
    .pair_in_idx    (pair_out[99:96]),
    .pair_in_data   (pair_out[95:0]),
    .pair_out_valid (pair_out[908]),
    .pair_out_idx   (pair_out[907:904]),
    .pair_out_data  (pair_out[903:808]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[107:96]),
    .scan_out       (scan_out[107:96])
  );

  epc_tile u_tile_b1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd9),
    .bcast_valid    (fan_valid[0]),
    .bcast_op       (fan_op[3:0]),
    .bcast_idx      (fan_idx[3:0]),
    .bcast_sel      (fan_sel[3:0]),
    .bcast_data     (fan_data[127:0]),
    .gather_valid   (tile_gather_valid[9]),
    .gather_data    (tile_gather_data[1279:1152]),
    .ring_in_valid  (ring_in[1049]),
    .ring_in_idx    (ring_in[1048:1045]),
    .ring_in_tag    (ring_in[1044:1041]),
    .ring_in_data   (ring_in[1040:945]),
    .ring_out_valid (ring_out[1049]),
    .ring_out_idx   (ring_out[1048:1045]),
    .ring_out_tag   (ring_out[1044:1041]),
    .ring_out_data  (ring_out[1040:945]),
    .pair_in_valid  (pair_out[201]),
    .pair_in_idx    (pair_out[200:197]),
    .pair_in_data   (pair_out[196:101]),
    .pair_out_valid (pair_out[1009]),
    .pair_out_idx   (pair_out[1008:1005]),
    .pair_out_data  (pair_out[1004:909]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[119:108]),
    .scan_out       (scan_out[119:108])
  );

  epc_tile u_tile_b2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd10),
    .bcast_valid    (fan_valid[1]),
    .bcast_op       (fan_op[7:4]),
    .bcast_idx      (fan_idx[7:4]),
    .bcast_sel      (fan_sel[7:4]),
    .bcast_data     (fan_data[255:128]),
    .gather_valid   (tile_gather_valid[10]),
    .gather_data    (tile_gather_data[1407:1280]),
    .ring_in_valid  (ring_in[1154]),
    .ring_in_idx    (ring_in[1153:1150]),
    .ring_in_tag    (ring_in[1149:1146]),
    .ring_in_data   (ring_in[1145:1050]),
    .ring_out_valid (ring_out[1154]),
    .ring_out_idx   (ring_out[1153:1150]),
    .ring_out_tag   (ring_out[1149:1146]),
    .ring_out_data  (ring_out[1145:1050]),
    .pair_in_valid  (pair_out[302]),
    .pair_in_idx    (pair_out[301:298]),
    .pair_in_data   (pair_out[297:202]),
    .pair_out_valid (pair_out[1110]),
    .pair_out_idx   (pair_out[1109:1106]),
    .pair_out_data  (pair_out[1105:1010]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[131:120]),
    .scan_out       (scan_out[131:120])
  );

  epc_tile u_tile_b3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd11),
    .bcast_valid    (fan_valid[1]),
    .bcast_op       (fan_op[7:4]),
    .bcast_idx      (fan_idx[7:4]),
    .bcast_sel      (fan_sel[7:4]),
    .bcast_data     (fan_data[255:128]),
    .gather_valid   (tile_gather_valid[11]),
    .gather_data    (tile_gather_data[1535:1408]),
    .ring_in_valid  (ring_in[1259]),
    .ring_in_idx    (ring_in[1258:1255]),
    .ring_in_tag    (ring_in[1254:1251]),
    .ring_in_data   (ring_in[1250:1155]),
    .ring_out_valid (ring_out[1259]),
    .ring_out_idx   (ring_out[1258:1255]),
    .ring_out_tag   (ring_out[1254:1251]),
    .ring_out_data  (ring_out[1250:1155]),
    .pair_in_valid  (pair_out[403]),
    .pair_in_idx    (pair_out[402:399]),
    .pair_in_data   (pair_out[398:303]),
    .pair_out_valid (pair_out[1211]),
    .pair_out_idx   (pair_out[1210:1207]),
    .pair_out_data  (pair_out[1206:1111]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[143:132]),
    .scan_out       (scan_out[143:132])
  );

  epc_tile u_tile_b4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd12),
    .bcast_valid    (fan_valid[2]),
    .bcast_op       (fan_op[11:8]),
    .bcast_idx      (fan_idx[11:8]),
    .bcast_sel      (fan_sel[11:8]),
    .bcast_data     (fan_data[383:256]),
    .gather_valid   (tile_gather_valid[12]),
    .gather_data    (tile_gather_data[1663:1536]),
    .ring_in_valid  (ring_in[1364]),
    .ring_in_idx    (ring_in[1363:1360]),
    .ring_in_tag    (ring_in[1359:1356]),
    .ring_in_data   (ring_in[1355:1260]),
    .ring_out_valid (ring_out[1364]),
    .ring_out_idx   (ring_out[1363:1360]),
    .ring_out_tag   (ring_out[1359:1356]),
    .ring_out_data  (ring_out[1355:1260]),
    .pair_in_valid  (pair_out[504]),
    .pair_in_idx    (pair_out[503:500]),
    .pair_in_data   (pair_out[499:404]),
    .pair_out_valid (pair_out[1312]),
    .pair_out_idx   (pair_out[1311:1308]),
    .pair_out_data  (pair_out[1307:1212]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[155:144]),
    .scan_out       (scan_out[155:144])
  );

  epc_tile u_tile_b5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd13),
    .bcast_valid    (fan_valid[2]),
    .bcast_op       (fan_op[11:8]),
    .bcast_idx      (fan_idx[11:8]),
    .bcast_sel      (fan_sel[11:8]),
    .bcast_data     (fan_data[383:256]),
    .gather_valid   (tile_gather_valid[13]),
    .gather_data    (tile_gather_data[1791:1664]),
    .ring_in_valid  (ring_in[1469]),
    .ring_in_idx    (ring_in[1468:1465]),
    .ring_in_tag    (ring_in[1464:1461]),
    .ring_in_data   (ring_in[1460:1365]),
    .ring_out_valid (ring_out[1469]),
    .ring_out_idx   (ring_out[1468:1465]),
    .ring_out_tag   (ring_out[1464:1461]),
    .ring_out_data  (ring_out[1460:1365]),
    .pair_in_valid  (pair_out[605]),
    .pair_in_idx    (pair_out[604:601]),
    .pair_in_data   (pair_out[600:505]),
    .pair_out_valid (pair_out[1413]),
    .pair_out_idx   (pair_out[1412:1409]),
    .pair_out_data  (pair_out[1408:1313]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[167:156]),
    .scan_out       (scan_out[167:156])
  );

  epc_tile u_tile_b6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd14),
    .bcast_valid    (fan_valid[3]),
    .bcast_op       (fan_op[15:12]),
    .bcast_idx      (fan_idx[15:12]),
    .bcast_sel      (fan_sel[15:12]),
    .bcast_data     (fan_data[511:384]),
    .gather_valid   (tile_gather_valid[14]),
    .gather_data    (tile_gather_data[1919:1792]),
    .ring_in_valid  (ring_in[1574]),
    .ring_in_idx    (ring_in[1573:1570]),
    .ring_in_tag    (ring_in[1569:1566]),
    .ring_in_data   (ring_in[1565:1470]),
    .ring_out_valid (ring_out[1574]),
    .ring_out_idx   (ring_out[1573:1570]),
    .ring_out_tag   (ring_out[1569:1566]),
    .ring_out_data  (ring_out[1565:1470]),
    .pair_in_valid  (pair_out[706]),
    .pair_in_idx    (pair_out[705:702]),
    .pair_in_data   (pair_out[701:606]),
    .pair_out_valid (pair_out[1514]),
    .pair_out_idx   (pair_out[1513:1510]),
    .pair_out_data  (pair_out[1509:1414]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[179:168]),
    .scan_out       (scan_out[179:168])
  );

  epc_tile u_tile_b7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (4'd15),
    .bcast_valid    (fan_valid[3]),
    .bcast_op       (fan_op[15:12]),
    .bcast_idx      (fan_idx[15:12]),
    .bcast_sel      (fan_sel[15:12]),
    .bcast_data     (fan_data[511:384]),
    .gather_valid   (tile_gather_valid[15]),
    .gather_data    (tile_gather_data[2047:1920]),
    .ring_in_valid  (ring_in[1679]),
    .ring_in_idx    (ring_in[1678:1675]),
    .ring_in_tag    (ring_in[1674:1671]),
    .ring_in_data   (ring_in[1670:1575]),
    .ring_out_valid (ring_out[1679]),
    .ring_out_idx   (ring_out[1678:1675]),
    .ring_out_tag   (ring_out[1674:1671]),
    .ring_out_data  (ring_out[1670:1575]),
    .pair_in_valid  (pair_out[807]),
    .pair_in_idx    (pair_out[806:803]),
    .pair_in_data   (pair_out[802:707]),
    .pair_out_valid (pair_out[1615]),
    .pair_out_idx   (pair_out[1614:1611]),
    .pair_out_data  (pair_out[1610:1515]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[191:180]),
    .scan_out       (scan_out[191:180])
  );

  // Tie the top's own chains until scan insertion
  assign scan_out[223:192] = 32'd0;

endmodule
