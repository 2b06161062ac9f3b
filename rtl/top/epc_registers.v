// Register unit

module epc_registers (
  input         hclk,
  input         hresetn,
  input         clk,
  input         rst_n,
  input         scan_en,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [2:0]  ahb_hburst,
  input  [3:0]  ahb_hprot,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  input         status_busy,
  input  [4:0]  status_held,
  input         status_up_link,
  input         status_dn_link,
  input  [3:0]  error_set,
  input  [31:0] done_count,
  input  [31:0] abort_count,
  input  [5:0]  last_shift,
  input  [4:0]  status_next,
  output        cfg_enable,
  output [1:0]  cfg_role,
  output [4:0]  cfg_layers,
  output [31:0] cfg_sigma2,
  output        cfg_realign,
  output [4:0]  cfg_next_subband,
  output        cfg_loaded
);

  // Fabric side
  wire        host_frozen;
  wire        host_clear;
  wire        host_reset_request;
  wire        host_reset_echo;
  wire        config_written;
  wire [49:0] config_next;
  wire [1:0]  config_request;
  wire [49:0] config_slot0;
  wire [49:0] config_slot1;
  wire        config_issue;
  wire [3:0]  clear_restore;
  wire        realign_restore;
  wire        status_ack;
  wire [83:0] status_copy;
  wire [3:0]  error_copy;
  wire [4:0]  from_core;

  // Core side
  wire        core_frozen;
  wire        core_clear;
  wire        core_reset_request;
  wire        core_reset_echo;
  wire [1:0]  config_ack;
  wire        status_request;
  wire [87:0] status_word;
  wire [4:0]  from_host;

  // Bring the handshake signals across
  epc_sync #(
    .WIDTH (5)
  ) u_sync_to_host (
    .clk (hclk),
    .d   ({status_request, config_ack, core_reset_echo, core_reset_request}),
    .q   (from_core)
  );

  epc_sync #(
    .WIDTH (5)
  ) u_sync_to_core (
    .clk (clk),
    .d   ({status_ack, config_request, host_reset_echo, host_reset_request}),
    .q   (from_host)
  );

  // Fabric side: bus, registers and its end of the handshakes
  epc_reg_reset_exchange u_host_reset (
    .clk           (hclk),
    .own_rst_n     (hresetn),
    .peer_request  (from_core[0]),
    .peer_echo     (from_core[1]),
    .reset_request (host_reset_request),
    .reset_echo    (host_reset_echo),
    .frozen        (host_frozen),
    .clear         (host_clear)
  );

  epc_ahb_slave u_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .config_issue       (config_issue),
    .clear_restore      (clear_restore),
    .realign_restore    (realign_restore),
    .status_copy        (status_copy),
    .error_copy         (error_copy),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .config_written     (config_written),
    .config_next        (config_next)
  );

  epc_reg_host u_host (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .frozen              (host_frozen),
    .clear               (host_clear),
    .own_reset_request   (host_reset_request),
    .core_reset_seen     (from_core[0]),
    .config_written      (config_written),
    .config_next         (config_next),
    .config_ack_sync     (from_core[3:2]),
    .status_request_sync (from_core[4]),
    .status_held         (status_word),
    .config_request      (config_request),
    .config_slot0        (config_slot0),
    .config_slot1        (config_slot1),
    .config_issue        (config_issue),
    .clear_restore       (clear_restore),
    .realign_restore     (realign_restore),
    .status_ack          (status_ack),
    .status_copy         (status_copy),
    .error_copy          (error_copy)
  );

  // Core side: copies, error bits and status
  epc_reg_reset_exchange u_core_reset (
    .clk           (clk),
    .own_rst_n     (rst_n),
    .peer_request  (from_host[0]),
    .peer_echo     (from_host[1]),
    .reset_request (core_reset_request),
    .reset_echo    (core_reset_echo),
    .frozen        (core_frozen),
    .clear         (core_clear)
  );

  epc_reg_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .frozen              (core_frozen),
    .clear               (core_clear),
    .host_reset_seen     (from_host[0]),
    .config_request_sync (from_host[3:2]),
    .config_slot0        (config_slot0),
    .config_slot1        (config_slot1),
    .status_ack_sync     (from_host[4]),
    .status_busy         (status_busy),
    .status_held         (status_held),
    .status_up_link      (status_up_link),
    .status_dn_link      (status_dn_link),
    .error_set           (error_set),
    .done_count          (done_count),
    .abort_count         (abort_count),
    .last_shift          (last_shift),
    .status_next         (status_next),
    .config_ack          (config_ack),
    .status_request      (status_request),
    .status_word         (status_word),
    .cfg_enable          (cfg_enable),
    .cfg_role            (cfg_role),
    .cfg_layers          (cfg_layers),
    .cfg_sigma2          (cfg_sigma2),
    .cfg_realign         (cfg_realign),
    .cfg_next_subband    (cfg_next_subband),
    .cfg_loaded          (cfg_loaded)
  );

endmodule
