// Parakeet-EPC top-level testbench

`timescale 1ns/1ps

module epc_tb;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_LAYERS = 12'h008;
  localparam bit [11:0] REG_SIGMA2 = 12'h00c;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_ERROR = 12'h014;
  localparam bit [11:0] REG_DONE = 12'h018;
  localparam bit [11:0] REG_ABORTS = 12'h01c;
  localparam bit [11:0] REG_SHIFT = 12'h020;
  localparam bit [11:0] REG_NEXT_SUBBAND = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h4550_4301;

  // ERROR bits
  localparam bit [31:0] ERROR_MISMATCH = 32'h1;
  localparam bit [31:0] ERROR_ABORT = 32'h2;
  localparam bit [31:0] ERROR_ABORT_MESSAGE = 32'h4;
  localparam bit [31:0] ERROR_UNKNOWN_KIND = 32'h8;

  // expected bus responses, as in the master
  localparam int OKAY = 0;
  localparam int ERROR_RESPONSE = 1;
  localparam int NO_TRANSFER = 2;
  localparam int OTHER_SLAVE = 3;
  localparam int ANY_RESPONSE = 4;

  localparam int ROLE_MIDDLE = 0;
  localparam int ROLE_HEAD = 1;
  localparam int ROLE_TAIL = 2;
  localparam int ROLE_SINGLE = 3;

  localparam int KIND_GRAM = 1;
  localparam int KIND_EIGEN = 2;
  localparam int KIND_ABORT = 3;

  // send conditions
  localparam int AFTER_ROWS = 0;
  localparam int AFTER_GRAM_OUT = 1;
  localparam int AT_ONCE = 2;
  localparam int AFTER_EIGEN_IN = 3;

  localparam int SUBBAND_BEATS = 64;
  localparam int BUFFER_SUBBANDS = 18;
  localparam int MAX_CHAN = BUFFER_SUBBANDS * SUBBAND_BEATS;
  localparam int MAX_STREAM = 4096;
  localparam int MAX_MESSAGES = 96;
  localparam int MAX_SLOTS = 24;
  localparam int LINK_CREDITS = 8;
  localparam bit [127:0] SENTINEL = {4{32'hbadc_0de5}};
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // bench timing, in core clock cycles
  localparam int RESET_LATENCY = 4;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int CONFIG_SETTLE = 64;
  localparam int QUIET_CYCLES = 100;
  localparam int SERIAL_GAP = 50;
  localparam int WORKLOAD_SUBBANDS = 3;
  localparam int HEAD_REPLY_CYCLES = 600;
  localparam int IDLE_ACCESSES = 20;
  localparam int IDLE_ACCESS_CYCLES = 250;
  localparam int PACE_CYCLES = 11000;
  localparam int PACED_REPLY_CYCLES = 9000;
  localparam int SHORT_REPLY_CYCLES = 16;
  localparam int STRAY_DELAY_CYCLES = 8;
  localparam int PEER_RESET_CYCLES = 20;
  localparam int READY_DROP_CYCLES = 16;
  localparam int REPORT_LIMIT = 30;

  // A status read returns a copy up to 32 hclk cycles old, and a write
  // reaches the core within 16 clk cycles.
  localparam int COPY_SETTLE_HCLK = 40;

  //--------------------------------------------------------------------------
  // Clocks and resets

  string       test_name;
  int unsigned seed = 1;
  real         period_ns = 1.01725;
  real         hclk_half_ns = 2.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Start hclk off the core clock's grid so that its phase drifts.
  initial begin : fabric_clock
    #(1.3);
    forever begin
      #(hclk_half_ns) hclk = 1'b1;
      #(hclk_half_ns) hclk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Design and its neighbours

  wire [127:0] chan_in_data;
  wire         chan_in_valid;
  wire         chan_in_ready;
  wire [127:0] prec_out_data;
  wire         prec_out_valid;
  logic        prec_out_ready = 1'b0;
  wire [127:0] up_rx_data;
  wire         up_rx_valid;
  wire         up_rx_credit;
  wire [127:0] up_tx_data;
  wire         up_tx_valid;
  wire         up_tx_credit;
  wire         up_node_ready;
  wire         up_peer_ready;
  wire [127:0] dn_tx_data;
  wire         dn_tx_valid;
  wire         dn_tx_credit;
  wire [127:0] dn_rx_data;
  wire         dn_rx_valid;
  wire         dn_rx_credit;
  wire         dn_node_ready;
  wire         dn_peer_ready;
  wire         hresetn;
  wire         ahb_hsel;
  wire [11:0]  ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [2:0]   ahb_hsize;
  wire [2:0]   ahb_hburst;
  wire [3:0]   ahb_hprot;
  wire [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  epc_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .chan_in_data   (chan_in_data),
    .chan_in_valid  (chan_in_valid),
    .chan_in_ready  (chan_in_ready),
    .prec_out_data  (prec_out_data),
    .prec_out_valid (prec_out_valid),
    .prec_out_ready (prec_out_ready),
    .up_rx_data     (up_rx_data),
    .up_rx_valid    (up_rx_valid),
    .up_rx_credit   (up_rx_credit),
    .up_tx_data     (up_tx_data),
    .up_tx_valid    (up_tx_valid),
    .up_tx_credit   (up_tx_credit),
    .up_node_ready  (up_node_ready),
    .up_peer_ready  (up_peer_ready),
    .dn_tx_data     (dn_tx_data),
    .dn_tx_valid    (dn_tx_valid),
    .dn_tx_credit   (dn_tx_credit),
    .dn_rx_data     (dn_rx_data),
    .dn_rx_valid    (dn_rx_valid),
    .dn_rx_credit   (dn_rx_credit),
    .dn_node_ready  (dn_node_ready),
    .dn_peer_ready  (dn_peer_ready),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  epc_link_peer #(.NAME("upstream")) up_peer (
    .tx_data    (up_rx_data),
    .tx_valid   (up_rx_valid),
    .tx_credit  (up_rx_credit),
    .rx_data    (up_tx_data),
    .rx_valid   (up_tx_valid),
    .rx_credit  (up_tx_credit),
    .node_ready (up_node_ready),
    .peer_ready (up_peer_ready)
  );

  epc_link_peer #(.NAME("downstream")) dn_peer (
    .tx_data    (dn_rx_data),
    .tx_valid   (dn_rx_valid),
    .tx_credit  (dn_rx_credit),
    .rx_data    (dn_tx_data),
    .rx_valid   (dn_tx_valid),
    .rx_credit  (dn_tx_credit),
    .node_ready (dn_node_ready),
    .peer_ready (dn_peer_ready)
  );

  epc_row_source rows (
    .data  (chan_in_data),
    .valid (chan_in_valid),
    .ready (chan_in_ready)
  );

  epc_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  //--------------------------------------------------------------------------
  // Reporting

  longint      cycle = 0;
  longint      cycle_limit = 100000;
  int          errors = 0;
  string       first_error;

  task automatic report(input string text, input bit always_print = 1'b0);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= REPORT_LIMIT || always_print)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic summarise_link(input string name, input longint sent, input longint received,
                                input longint credits, input longint drops, input longint flushed);
    note($sformatf("%s link: %0d beats sent to the node, %0d received, %0d credits, %0d drops (%0d beats not sent)",
                   name, sent, received, credits, drops, flushed));
  endtask

  task automatic finish_run();
    int total;
    string reason;
    summarise_link("upstream", up_peer.beats_sent, up_peer.beats_received, up_peer.credits_received,
                   up_peer.link_drops, up_peer.flushed_beats);
    summarise_link("downstream", dn_peer.beats_sent, dn_peer.beats_received, dn_peer.credits_received,
                   dn_peer.link_drops, dn_peer.flushed_beats);
    note($sformatf("%0d row beats and %0d precoder beats taken, %0d register transfers", rows.beats_accepted,
                   prec_beats_total, ahb.transfers_done));
    total = errors + up_peer.errors + dn_peer.errors + ahb.errors;
    reason = first_error;
    if (reason == "")
      reason = up_peer.first_error;
    if (reason == "")
      reason = dn_peer.first_error;
    if (reason == "")
      reason = ahb.first_error;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first at %s", total, reason);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Vectors of the loaded case

  string       case_name;
  bit [31:0]   setup_word [0:15];
  bit [127:0]  chan_file [0:MAX_CHAN-1];
  bit [127:0]  up_rx_file [0:MAX_STREAM-1];
  bit [127:0]  dn_rx_file [0:MAX_STREAM-1];
  bit [127:0]  dn_tx_file [0:MAX_STREAM-1];
  bit [127:0]  up_tx_file [0:MAX_STREAM-1];
  bit [127:0]  prec_file [0:MAX_CHAN-1];

  int          case_role = 0;
  int          case_layers = 0;
  bit [31:0]   case_sigma2 = '0;
  int          case_subbands = 0;
  int          case_first = 0;
  int          file_count [0:6] = '{default: 0};
  bit          case_output [0:MAX_SLOTS-1] = '{default: 0};
  int          case_output_index [0:MAX_SLOTS-1] = '{default: 0};
  int          case_outputs = 0;

  // streams of the case files
  localparam int FILE_UP_RX = 0;
  localparam int FILE_DN_RX = 1;
  localparam int FILE_DN_TX = 2;
  localparam int FILE_UP_TX = 3;

  function automatic bit [127:0] file_beat(input int which, input int index);
    case (which)
      FILE_UP_RX: return up_rx_file[index];
      FILE_DN_RX: return dn_rx_file[index];
      FILE_DN_TX: return dn_tx_file[index];
      FILE_UP_TX: return up_tx_file[index];
      default: return '0;
    endcase
  endfunction

  function automatic string file_label(input int which);
    case (which)
      FILE_UP_RX: return "up_rx.hex";
      FILE_DN_RX: return "dn_rx.hex";
      FILE_DN_TX: return "dn_tx.hex";
      FILE_UP_TX: return "up_tx.hex";
      default: return "?";
    endcase
  endfunction

  function automatic int header_kind(input bit [127:0] header);
    return int'(header[3:0]);
  endfunction

  function automatic int header_subband(input bit [127:0] header);
    return int'(header[8:4]);
  endfunction

  function automatic int header_layers(input bit [127:0] header);
    return int'(header[13:9]);
  endfunction

  function automatic int message_length(input bit [127:0] header);
    int layers;
    int width;
    int quads;
    layers = header_layers(header);
    if (layers < 1 || layers > 16)
      return -1;
    width = layers + layers % 2;
    quads = (width + 3) / 4;
    case (header_kind(header))
      KIND_GRAM: return 1 + width * width / 2;
      KIND_EIGEN: return 1 + width * quads + quads;
      KIND_ABORT: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic string describe_header(input bit [127:0] header);
    string kind;
    case (header_kind(header))
      KIND_GRAM: kind = "Gram";
      KIND_EIGEN: kind = "eigenvector";
      KIND_ABORT: kind = "abort";
      default: kind = $sformatf("kind %0d", header_kind(header));
    endcase
    return $sformatf("%s header of subband %0d, L=%0d, shift %0d", kind, header_subband(header),
                     header_layers(header), $signed(header[19:14]));
  endfunction

  function automatic bit [127:0] with_subband(input bit [127:0] header, input int subband);
    bit [127:0] result;
    result = header;
    result[8:4] = 5'(subband);
    return result;
  endfunction

  function automatic bit [127:0] abort_header(input int subband, input int layers);
    bit [127:0] result;
    result = '0;
    result[3:0] = 4'(KIND_ABORT);
    result[8:4] = 5'(subband);
    result[13:9] = 5'(layers);
    return result;
  endfunction

  function automatic int case_subband_of(input bit [127:0] header);
    return (header_subband(header) - case_first + BUFFER_SUBBANDS) % BUFFER_SUBBANDS;
  endfunction

  task automatic check_file_length(input string file, input int count, input int size,
                                   input bit [127:0] first_beat, input bit [127:0] second_beat,
                                   input bit [127:0] last_beat, input bit [127:0] next_beat);
    if (count == 0) begin
      if (first_beat !== '0 || second_beat !== SENTINEL)
        report($sformatf("%s/%s should hold the single line 0", case_name, file));
    end else if (count > size) begin
      report($sformatf("%s/%s has %0d beats, more than the bench holds", case_name, file, count));
    end else if (last_beat === SENTINEL || (count < size && next_beat !== SENTINEL)) begin
      report($sformatf("%s/%s does not hold the %0d beats that setup.hex states", case_name, file, count));
    end
  endtask

  bit [31:0]   setup_scratch [0:15];

  task automatic read_setup(input string name);
    string path;
    path = {"tests/cases/", name, "/setup.hex"};
    for (int i = 0; i < 16; i++)
      setup_scratch[i] = SENTINEL[31:0];
    $readmemh(path, setup_scratch);
    if (setup_scratch[11] === SENTINEL[31:0] || setup_scratch[12] !== SENTINEL[31:0])
      report($sformatf("%s does not hold twelve words", path));
  endtask

  // Walk one link file and check that its messages fill it exactly.
  task automatic check_messages(input int which);
    int position;
    int length;
    bit [127:0] header;
    position = 0;
    while (position < file_count[which]) begin
      header = file_beat(which, position);
      length = message_length(header);
      if (length < 0) begin
        report($sformatf("%s/%s beat %0d is not a header", case_name, file_label(which), position));
        return;
      end
      if (case_subband_of(header) >= case_subbands)
        report($sformatf("%s/%s holds a %s outside the case", case_name, file_label(which),
                         describe_header(header)));
      position += length;
    end
    if (position != file_count[which])
      report($sformatf("%s/%s ends inside a message", case_name, file_label(which)));
  endtask

  task automatic do_load_case(input string name);
    string path;
    int with_eigen;
    bit [127:0] header;
    int position;

    case_name = name;
    path = {"tests/cases/", name};
    read_setup(name);
    for (int i = 0; i < 16; i++)
      setup_word[i] = setup_scratch[i];
    case_role = int'(setup_word[0]);
    case_layers = int'(setup_word[1]);
    case_sigma2 = setup_word[2];
    case_subbands = int'(setup_word[3]);
    case_first = int'(setup_word[10]);
    for (int i = 0; i < 6; i++)
      file_count[i] = 0;
    file_count[FILE_UP_RX] = int'(setup_word[5]);
    file_count[FILE_DN_RX] = int'(setup_word[6]);
    file_count[FILE_DN_TX] = int'(setup_word[7]);
    file_count[FILE_UP_TX] = int'(setup_word[8]);
    file_count[4] = int'(setup_word[4]);
    file_count[5] = int'(setup_word[9]);
    if (case_role > 3 || case_layers < 1 || case_layers > 16 || case_subbands < 1 ||
        case_subbands > MAX_SLOTS || case_first >= BUFFER_SUBBANDS) begin
      report($sformatf("%s/setup.hex is out of range", path));
      finish_run();
    end
    if (file_count[4] != case_subbands * SUBBAND_BEATS)
      report($sformatf("%s/setup.hex gives %0d channel beats for %0d subbands", path,
                       file_count[4], case_subbands));

    for (int i = 0; i < MAX_CHAN; i++) begin
      chan_file[i] = SENTINEL;
      prec_file[i] = SENTINEL;
    end
    for (int i = 0; i < MAX_STREAM; i++) begin
      up_rx_file[i] = SENTINEL;
      dn_rx_file[i] = SENTINEL;
      dn_tx_file[i] = SENTINEL;
      up_tx_file[i] = SENTINEL;
    end
    $readmemh({path, "/chan.hex"}, chan_file);
    $readmemh({path, "/prec.hex"}, prec_file);
    $readmemh({path, "/up_rx.hex"}, up_rx_file);
    $readmemh({path, "/dn_rx.hex"}, dn_rx_file);
    $readmemh({path, "/dn_tx.hex"}, dn_tx_file);
    $readmemh({path, "/up_tx.hex"}, up_tx_file);

    check_file_length("chan.hex", file_count[4], MAX_CHAN, chan_file[0], chan_file[1],
                      chan_file[file_count[4] > 0 ? file_count[4] - 1 : 0],
                      chan_file[file_count[4] < MAX_CHAN ? file_count[4] : 0]);
    check_file_length("prec.hex", file_count[5], MAX_CHAN, prec_file[0], prec_file[1],
                      prec_file[file_count[5] > 0 ? file_count[5] - 1 : 0],
                      prec_file[file_count[5] < MAX_CHAN ? file_count[5] : 0]);
    for (int which = 0; which < 4; which++) begin
      int count;
      count = file_count[which];
      check_file_length(file_label(which), count, MAX_STREAM, file_beat(which, 0), file_beat(which, 1),
                        file_beat(which, count > 0 ? count - 1 : 0), file_beat(which, count < MAX_STREAM ? count : 0));
      check_messages(which);
    end

    // Subbands with output are those that got eigenvectors, or all at a single node.
    for (int k = 0; k < MAX_SLOTS; k++)
      case_output[k] = (case_role == ROLE_SINGLE);
    with_eigen = 0;
    for (int which = FILE_DN_RX; which <= FILE_UP_TX; which += 2) begin
      position = 0;
      while (position < file_count[which] && message_length(file_beat(which, position)) > 0) begin
        header = file_beat(which, position);
        if (header_kind(header) == KIND_EIGEN && case_subband_of(header) < case_subbands) begin
          case_output[case_subband_of(header)] = 1'b1;
          with_eigen++;
        end
        position += message_length(header);
      end
    end
    case_outputs = 0;
    for (int k = 0; k < case_subbands; k++) begin
      case_output_index[k] = case_outputs;
      if (case_output[k])
        case_outputs++;
    end
    if (file_count[5] != case_outputs * SUBBAND_BEATS)
      report($sformatf("%s has %0d precoder beats for %0d subbands with eigenvectors", path,
                       file_count[5], case_outputs));

    note($sformatf("case %s: role %0d, L=%0d, sigma2 0x%08h, %0d subbands from %0d, seed %0d",
                   name, case_role, case_layers, case_sigma2, case_subbands, case_first, setup_word[11]));
  endtask

  //--------------------------------------------------------------------------
  // Slots and messages of the running case

  bit          case_active = 1'b0;
  int          node_subbands = 0;
  int          case_base = 0;
  longint      case_start_cycle = 0;
  int          slot_count = 0;
  int          case_used = 0;
  bit          case_serial = 1'b0;
  int          slot_number [0:MAX_SLOTS-1] = '{default: 0};
  bit          slot_void [0:MAX_SLOTS-1] = '{default: 0};
  bit          slot_output [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_row_release [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_send_after [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_rows_done [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_up_header [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_gram_out [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_eigen_header [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_prec_first [0:MAX_SLOTS-1] = '{default: 0};
  longint      slot_prec_last [0:MAX_SLOTS-1] = '{default: 0};
  int          rows_next_slot = 0;
  int          rows_done_slots = 0;
  int          rows_started_slots = 0;
  longint      reply_delay = 0;

  // messages expected from the node, on dn_tx (0) and up_tx (1)
  bit [127:0]  expect_beat [0:1][0:MAX_STREAM-1];
  int          expect_beats [0:1] = '{default: 0};
  int          expect_messages [0:1] = '{default: 0};
  int          expect_start [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          expect_length [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          expect_kind [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          expect_slot [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          expect_state [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  bit          receive_active [0:1] = '{default: 0};
  int          receive_message [0:1] = '{default: 0};
  int          receive_position [0:1] = '{default: 0};
  int          receive_length [0:1] = '{default: 0};
  int          mismatch_reports = 0;

  // messages sent to the node, on up_rx (0) and dn_rx (1)
  bit [127:0]  send_beat [0:1][0:MAX_STREAM-1];
  int          send_beats [0:1] = '{default: 0};
  int          send_messages [0:1] = '{default: 0};
  int          send_start [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          send_length [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          send_slot [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          send_condition [0:1][0:MAX_MESSAGES-1] = '{default: '{default: 0}};
  int          send_next [0:1] = '{default: 0};

  // precoder output order
  int          prec_order [0:MAX_SLOTS-1] = '{default: 0};
  int          prec_slots = 0;
  int          prec_position = 0;
  int          prec_beat = 0;
  bit          prec_padding = 1'b0;

  // options of the next case, cleared when it starts
  int          option_repeats = 1;
  int          option_subbands = 0;
  bit          option_serial = 1'b0;
  longint      option_reply_delay = SHORT_REPLY_CYCLES;
  int          option_hold_rows_from = MAX_SLOTS;
  bit          option_hold_messages = 1'b0;
  bit          option_unknown_kind = 1'b0;
  bit [MAX_SLOTS-1:0] option_abort_from_down = '0;
  bit [MAX_SLOTS-1:0] option_abort_from_up = '0;
  bit [MAX_SLOTS-1:0] option_repeat_gram = '0;
  int          option_stray_offset = 0;

  // subband of the first header from the node on dn_tx (0) and up_tx (1)
  int          first_header_subband [0:1] = '{default: -1};

  // register expectations of the running case
  bit [31:0]   case_error_expect = '0;
  bit [31:0]   case_error_ignore = '0;
  int          case_aborts_delta = 0;
  bit          done_baseline_valid = 1'b0;
  bit [31:0]   done_baseline = '0;
  bit [31:0]   aborts_baseline = '0;

  task automatic add_expected(input int stream, input int which, input int position,
                              input int length, input int slot, input bit [127:0] header);
    int message;
    message = expect_messages[stream];
    if (message >= MAX_MESSAGES || expect_beats[stream] + length > MAX_STREAM) begin
      report("expected messages exceed the bench's tables");
      return;
    end
    expect_start[stream][message] = expect_beats[stream];
    expect_length[stream][message] = length;
    expect_kind[stream][message] = header_kind(header);
    expect_slot[stream][message] = slot;
    expect_state[stream][message] = 0;
    expect_beat[stream][expect_beats[stream]] = header;
    for (int i = 1; i < length; i++)
      expect_beat[stream][expect_beats[stream] + i] = file_beat(which, position + i);
    expect_beats[stream] += length;
    expect_messages[stream]++;
  endtask

  task automatic add_send(input int stream, input int which, input int position,
                          input int length, input int slot, input bit [127:0] header,
                          input int condition);
    int message;
    message = send_messages[stream];
    if (message >= MAX_MESSAGES || send_beats[stream] + length > MAX_STREAM) begin
      report("messages to send exceed the bench's tables");
      return;
    end
    send_start[stream][message] = send_beats[stream];
    send_length[stream][message] = length;
    send_slot[stream][message] = slot;
    send_condition[stream][message] = condition;
    send_beat[stream][send_beats[stream]] = header;
    for (int i = 1; i < length; i++)
      send_beat[stream][send_beats[stream] + i] = file_beat(which, position + i);
    send_beats[stream] += length;
    send_messages[stream]++;
  endtask

  // Build the tables of one pass over the case files. Subband numbers in the
  // headers are renumbered to the node's own count, so that cases can follow
  // one another without a reset.
  task automatic build_pass(input int pass);
    int position;
    int length;
    int slot;
    bit [127:0] header;

    for (int which = 0; which < 4; which++) begin
      position = 0;
      while (position < file_count[which]) begin
        header = file_beat(which, position);
        length = message_length(header);
        if (length < 0)
          break;
        if (case_subband_of(header) >= case_used) begin
          position += length;
          continue;
        end
        slot = pass * case_used + case_subband_of(header);
        header = with_subband(header, slot_number[slot]);
        case (which)
          FILE_UP_RX: begin
            add_send(0, which, position, length, slot, header, AFTER_ROWS);

            // Send the message again once the node has passed it on, which
            // needs a role with a downstream link.
            if (option_repeat_gram[slot] && header_kind(header) == KIND_GRAM)
              add_send(0, which, position, length, slot, header, AFTER_GRAM_OUT);
            if (option_abort_from_up[slot] && header_kind(header) == KIND_GRAM)
              add_send(0, which, position, 1, slot, abort_header(slot_number[slot], header_layers(header)),
                       AFTER_GRAM_OUT);
          end
          FILE_DN_RX: begin
            if (option_abort_from_up[slot]) begin
            end else if (option_abort_from_down[slot] && header_kind(header) == KIND_EIGEN)
              add_send(1, which, position, 1, slot, abort_header(slot_number[slot], header_layers(header)),
                       AFTER_GRAM_OUT);
            else
              add_send(1, which, position, length, slot, header, AFTER_GRAM_OUT);
          end
          FILE_DN_TX: begin
            add_expected(0, which, position, length, slot, header);
            if (option_abort_from_up[slot] && header_kind(header) == KIND_GRAM)
              add_expected(0, which, position, 1, slot, abort_header(slot_number[slot], header_layers(header)));
          end
          default: begin
            if (option_abort_from_up[slot] && header_kind(header) == KIND_EIGEN) begin
            end else if (option_abort_from_down[slot] && header_kind(header) == KIND_EIGEN)
              add_expected(1, which, position, 1, slot, abort_header(slot_number[slot], header_layers(header)));
            else
              add_expected(1, which, position, length, slot, header);
          end
        endcase
        position += length;
      end
    end
  endtask

  task automatic do_start_case();
    bit [127:0] unknown;
    bit [127:0] stray;

    case_used = (option_subbands > 0 && option_subbands < case_subbands) ? option_subbands : case_subbands;
    case_serial = option_serial;
    slot_count = case_used * option_repeats;
    if (slot_count > MAX_SLOTS) begin
      report("case repeats exceed the bench's slot tables");
      slot_count = MAX_SLOTS;
    end
    case_base = node_subbands % BUFFER_SUBBANDS;
    case_start_cycle = cycle;
    reply_delay = option_reply_delay;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_number[s] = (case_base + s) % BUFFER_SUBBANDS;
      slot_void[s] = 1'b0;
      slot_output[s] = s < slot_count && case_output[s % case_used] &&
                       !option_abort_from_down[s] && !option_abort_from_up[s];
      slot_row_release[s] = (s >= option_hold_rows_from || (option_serial && s > 0)) ? NEVER : cycle;
      slot_send_after[s] = option_hold_messages ? NEVER : 0;
      slot_rows_done[s] = -1;
      slot_up_header[s] = -1;
      slot_gram_out[s] = -1;
      slot_eigen_header[s] = -1;
      slot_prec_first[s] = -1;
      slot_prec_last[s] = -1;
    end
    rows_next_slot = 0;
    rows_done_slots = 0;
    rows_started_slots = 0;

    for (int stream = 0; stream < 2; stream++) begin
      expect_beats[stream] = 0;
      expect_messages[stream] = 0;
      send_beats[stream] = 0;
      send_messages[stream] = 0;
      send_next[stream] = 0;
      receive_active[stream] = 1'b0;
    end
    mismatch_reports = 0;
    first_header_subband[0] = -1;
    first_header_subband[1] = -1;

    if (option_unknown_kind) begin
      unknown = '0;
      unknown[3:0] = 4'hf;
      unknown[8:4] = 5'(slot_number[0]);
      unknown[13:9] = 5'(case_layers);
      send_start[0][0] = 0;
      send_length[0][0] = 1;
      send_slot[0][0] = 0;
      send_condition[0][0] = AT_ONCE;
      send_beat[0][0] = unknown;
      send_beats[0] = 1;
      send_messages[0] = 1;
    end

    for (int pass = 0; pass < option_repeats; pass++)
      build_pass(pass);

    // A Gram message for a subband that is neither held nor next must be
    // dropped and aborted on the links that the role uses. It follows the
    // eigenvectors of the last slot, so that its abort meets them on up_tx.
    if (option_stray_offset > 0) begin
      stray = with_subband(up_rx_file[0], (case_base + option_stray_offset) % BUFFER_SUBBANDS);
      if (header_kind(stray) != KIND_GRAM || header_layers(stray) != case_layers ||
          !(case_role == ROLE_MIDDLE || case_role == ROLE_TAIL))
        report($sformatf("%s cannot carry a stray Gram message", case_name));
      add_send(0, FILE_UP_RX, 0, message_length(stray), slot_count - 1, stray,
               case_role == ROLE_MIDDLE ? AFTER_EIGEN_IN : AT_ONCE);
      if (case_role == ROLE_MIDDLE)
        add_expected(0, FILE_DN_TX, 0, 1, slot_count - 1, abort_header(header_subband(stray), case_layers));
      add_expected(1, FILE_UP_TX, 0, 1, slot_count - 1, abort_header(header_subband(stray), case_layers));
      note($sformatf("stray Gram message for subband %0d, next subband %0d", header_subband(stray), case_base));
    end

    prec_slots = 0;
    for (int s = 0; s < slot_count; s++)
      if (slot_output[s]) begin
        prec_order[prec_slots] = s;
        prec_slots++;
      end
    prec_position = 0;
    prec_beat = 0;
    prec_padding = 1'b0;

    case_error_expect = '0;
    case_error_ignore = '0;
    case_aborts_delta = 0;

    option_repeats = 1;
    option_subbands = 0;
    option_serial = 1'b0;
    option_reply_delay = SHORT_REPLY_CYCLES;
    option_hold_rows_from = MAX_SLOTS;
    option_hold_messages = 1'b0;
    option_unknown_kind = 1'b0;
    option_abort_from_down = '0;
    option_abort_from_up = '0;
    option_repeat_gram = '0;
    option_stray_offset = 0;

    rows.first_accept_log.delete();
    rows.last_accept_log.delete();
    up_peer.tx_header_log.delete();
    up_peer.tx_header_cycle_log.delete();
    dn_peer.tx_header_log.delete();
    dn_peer.tx_header_cycle_log.delete();
    case_active = 1'b1;
    note($sformatf("start %s: %0d slots, node subbands %0d to %0d", case_name, slot_count,
                   slot_number[0], slot_number[slot_count - 1]));
  endtask

  task automatic void_slot(input int slot);
    slot_void[slot] = 1'b1;
    for (int stream = 0; stream < 2; stream++)
      for (int m = 0; m < expect_messages[stream]; m++)
        if (expect_slot[stream][m] == slot && expect_state[stream][m] == 0)
          expect_state[stream][m] = 2;
  endtask

  task automatic release_rows(input int slot);
    slot_row_release[slot] = cycle;
  endtask

  task automatic release_messages();
    for (int s = 0; s < MAX_SLOTS; s++)
      if (slot_send_after[s] == NEVER)
        slot_send_after[s] = cycle;
  endtask

  // Drop the running case, as a core reset does to the node.
  task automatic abandon_case();
    case_active = 1'b0;
    rows.flush();
    rows.first_accept_log.delete();
    rows.last_accept_log.delete();
    up_peer.send_queue.delete();
    up_peer.send_header_queue.delete();
    dn_peer.send_queue.delete();
    dn_peer.send_header_queue.delete();
    up_peer.rx_beat_log.delete();
    up_peer.rx_cycle_log.delete();
    up_peer.rx_drop_log.delete();
    dn_peer.rx_beat_log.delete();
    dn_peer.rx_cycle_log.delete();
    dn_peer.rx_drop_log.delete();
    receive_active[0] = 1'b0;
    receive_active[1] = 1'b0;
    node_subbands = 0;
    done_baseline_valid = 1'b0;
  endtask

  function automatic bit send_ready(input int stream, input int message);
    int slot;
    slot = send_slot[stream][message];
    case (send_condition[stream][message])
      AFTER_ROWS:
        return slot_rows_done[slot] >= 0 && cycle >= slot_send_after[slot];
      AFTER_GRAM_OUT:
        return slot_gram_out[slot] >= 0 && cycle >= slot_gram_out[slot] + reply_delay;
      AFTER_EIGEN_IN:
        return slot_eigen_header[slot] >= 0 && cycle >= slot_eigen_header[slot] + STRAY_DELAY_CYCLES;
      default:
        return 1'b1;
    endcase
  endfunction

  // Subband numbers repeat after eighteen, so a header belongs to the first
  // slot of its number that has not yet been seen.
  function automatic int slot_of_header(input int subband, input bit eigen);
    for (int slot = 0; slot < slot_count; slot++)
      if (slot_number[slot] == subband && (eigen ? slot_eigen_header[slot] : slot_up_header[slot]) < 0)
        return slot;
    return -1;
  endfunction

  function automatic int next_subband_number();
    return node_subbands % BUFFER_SUBBANDS;
  endfunction

  // Give the slots whose rows are not yet queued the numbers that follow a
  // NEXT_SUBBAND write, in the headers still to be sent and expected.
  task automatic renumber_slots(input int value);
    int slot;
    node_subbands = value;
    if (!case_active)
      return;
    if (!rows.idle() || rows.holding)
      report("NEXT_SUBBAND written while rows of a subband were still offered");
    for (int s = rows_next_slot; s < MAX_SLOTS; s++)
      slot_number[s] = (value + s - rows_next_slot) % BUFFER_SUBBANDS;
    for (int stream = 0; stream < 2; stream++) begin
      for (int m = send_next[stream]; m < send_messages[stream]; m++) begin
        slot = send_slot[stream][m];
        if (slot >= rows_next_slot)
          send_beat[stream][send_start[stream][m]][8:4] = 5'(slot_number[slot]);
      end
      for (int m = 0; m < expect_messages[stream]; m++) begin
        slot = expect_slot[stream][m];
        if (slot >= rows_next_slot && expect_state[stream][m] == 0)
          expect_beat[stream][expect_start[stream][m]][8:4] = 5'(slot_number[slot]);
      end
    end
    if (rows_next_slot < slot_count)
      note($sformatf("subbands from slot %0d renumbered from %0d", rows_next_slot, value));
  endtask

  // The test posts loads and starts to the bench step, which runs them on
  // the next falling edge. This keeps their code out of every call site.
  bit          load_pending = 1'b0;
  string       load_pending_name;
  bit          start_pending = 1'b0;

  task automatic load_case(input string name);
    load_pending_name = name;
    load_pending = 1'b1;
    while (load_pending)
      @(bench_step);
  endtask

  task automatic start_case();
    start_pending = 1'b1;
    while (start_pending)
      @(bench_step);
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard of link messages from the node

  task automatic receive_beat(input int stream, input bit [127:0] beat, input longint at);
    int message;
    int slot;
    int waiting;
    string link;
    link = stream == 0 ? "dn_tx" : "up_tx";

    if (!case_active) begin
      report($sformatf("%s beat with no case running: %032h", link, beat));
      return;
    end

    if (!receive_active[stream]) begin
      message = -1;
      for (int m = 0; m < expect_messages[stream] && message < 0; m++)
        if (expect_state[stream][m] == 0 && expect_beat[stream][expect_start[stream][m]] === beat)
          message = m;
      receive_active[stream] = 1'b1;
      receive_message[stream] = message;
      receive_position[stream] = 0;
      if (first_header_subband[stream] < 0)
        first_header_subband[stream] = header_subband(beat);
      if (message < 0) begin
        report($sformatf("unexpected %s message: %s (%032h)", link, describe_header(beat), beat));
        receive_length[stream] = message_length(beat) > 0 ? message_length(beat) : 1;
      end else begin
        receive_length[stream] = expect_length[stream][message];
        for (int m = 0; m < message; m++)
          if (expect_state[stream][m] == 0 && expect_kind[stream][m] == expect_kind[stream][message])
            report($sformatf("%s %s came before an earlier message of its kind", link, describe_header(beat)));
        slot = expect_slot[stream][message];

        // a head starts only while fewer than two subbands wait for eigenvectors
        if (stream == 0 && case_role == ROLE_HEAD && header_kind(beat) == KIND_GRAM) begin
          waiting = 0;
          for (int s = 0; s < slot; s++)
            if (!slot_void[s] && slot_eigen_header[s] < 0)
              waiting++;
          if (waiting >= 2)
            report($sformatf("head started subband %0d while %0d subbands waited for eigenvectors",
                             slot_number[slot], waiting));
        end
      end
    end else if (receive_message[stream] >= 0) begin
      message = receive_message[stream];
      if (expect_beat[stream][expect_start[stream][message] + receive_position[stream]] !== beat) begin
        mismatch_reports++;
        if (mismatch_reports <= 8)
          report($sformatf("%s beat %0d of %s: got %032h, expected %032h", link, receive_position[stream],
                           describe_header(expect_beat[stream][expect_start[stream][message]]), beat,
                           expect_beat[stream][expect_start[stream][message] + receive_position[stream]]));
        else
          errors++;
      end
    end

    receive_position[stream]++;
    if (receive_position[stream] >= receive_length[stream]) begin
      receive_active[stream] = 1'b0;
      message = receive_message[stream];
      if (message >= 0) begin
        expect_state[stream][message] = 1;
        slot = expect_slot[stream][message];
        if (stream == 0 && expect_kind[stream][message] == KIND_GRAM)
          slot_gram_out[slot] = at;
      end
    end
  endtask

  task automatic receive_drop(input int stream);
    if (receive_active[stream]) begin
      note($sformatf("%s: partial message dropped as the link went down", stream == 0 ? "dn_tx" : "up_tx"));
      if (receive_message[stream] >= 0)
        expect_state[stream][receive_message[stream]] = 2;
      receive_active[stream] = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Precoder output

  int          prec_stall_percent = 0;
  int unsigned prec_random = 32'h6d2b_79f5;
  bit          prec_valid_before = 1'b0;
  bit          prec_ready_before = 1'b0;
  bit [127:0]  prec_data_before = '0;
  longint      prec_beats_total = 0;

  function automatic int unsigned prec_next_random();
    prec_random ^= prec_random << 13;
    prec_random ^= prec_random >> 17;
    prec_random ^= prec_random << 5;
    return prec_random;
  endfunction

  task automatic accept_prec(input bit [127:0] beat, input longint at);
    int slot;
    bit [127:0] expected;
    while (prec_position < prec_slots && slot_void[prec_order[prec_position]] && prec_beat == 0)
      prec_position++;
    if (!case_active || prec_position >= prec_slots) begin
      report($sformatf("unexpected precoder beat %032h", beat));
      return;
    end
    slot = prec_order[prec_position];
    expected = prec_file[case_output_index[slot % case_used] * SUBBAND_BEATS + prec_beat];

    // An abort fills the rows of a subband already begun with zero beats
    // up to 64.
    if (slot_void[slot] && beat === '0 && !prec_padding) begin
      prec_padding = 1'b1;
      note($sformatf("subband %0d: zero fill from precoder beat %0d", slot_number[slot], prec_beat));
    end
    if (prec_padding && beat !== '0) begin
      report($sformatf("precoder beat %0d of aborted subband %0d: got %032h inside the zero fill", prec_beat,
                       slot_number[slot], beat));
    end else if (!prec_padding && beat !== expected) begin
      mismatch_reports++;
      if (mismatch_reports <= 8)
        report($sformatf("precoder beat %0d of subband %0d (antenna %0d, beat %0d): got %032h, expected %032h",
                         prec_beat, slot_number[slot], prec_beat / 4, prec_beat % 4, beat, expected));
      else
        errors++;
    end
    if (prec_beat == 0)
      slot_prec_first[slot] = at;
    prec_beat++;
    if (prec_beat == SUBBAND_BEATS) begin
      prec_beat = 0;
      prec_position++;
      if (slot_void[slot]) begin
        prec_padding = 1'b0;
        note($sformatf("subband %0d: aborted precoder rows complete at 64 beats", slot_number[slot]));
      end else begin
        slot_prec_last[slot] = at;
        if (case_serial && slot + 1 < slot_count)
          slot_row_release[slot + 1] = at + SERIAL_GAP;
        note($sformatf("subband %0d: precoder rows out", slot_number[slot]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Bench step on every falling clock edge

  bit          checks_on = 1'b0;
  int          reset_low_cycles = 0;
  bit          reset_reported = 1'b0;
  bit          unknown_reported = 1'b0;

  event        bench_step;

  always @(negedge clk) begin
    bit ready_now;
    bit [127:0] beat;
    longint at;
    int slot;
    int stream;

    cycle++;
    up_peer.step();
    dn_peer.step();
    rows.step();
    if (load_pending) begin
      do_load_case(load_pending_name);
      load_pending = 1'b0;
    end
    if (start_pending) begin
      do_start_case();
      start_pending = 1'b0;
    end
    if (cycle > cycle_limit) begin
      report($sformatf("watchdog: run passed %0d cycles", cycle_limit), 1'b1);
      finish_run();
    end

    // outputs during and after the core reset
    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (!checks_on && reset_low_cycles >= RESET_LATENCY) begin
      checks_on = 1'b1;
      up_peer.check_enable = 1'b1;
      dn_peer.check_enable = 1'b1;
      ahb.check_enable = 1'b1;
    end
    if (checks_on && reset_low_cycles >= RESET_LATENCY && !reset_reported) begin
      if ({chan_in_ready, prec_out_valid, up_tx_valid, dn_tx_valid, up_rx_credit, dn_rx_credit,
           up_node_ready, dn_node_ready} !== 8'b0) begin
        report($sformatf("during the core reset chan_in_ready, prec_out_valid, up_tx_valid, dn_tx_valid, %s",
                         $sformatf("up_rx_credit, dn_rx_credit, up_node_ready, dn_node_ready = %b",
                                   {chan_in_ready, prec_out_valid, up_tx_valid, dn_tx_valid, up_rx_credit,
                                    dn_rx_credit, up_node_ready, dn_node_ready})));
        reset_reported = 1'b1;
      end
    end
    if (rst_n)
      reset_reported = 1'b0;
    if (checks_on && rst_n && !unknown_reported &&
        $isunknown({chan_in_ready, prec_out_valid, up_tx_valid, dn_tx_valid, up_rx_credit, dn_rx_credit,
                    up_node_ready, dn_node_ready})) begin
      report("a control output is unknown out of reset");
      unknown_reported = 1'b1;
    end

    // take a precoder beat where the ready driven now meets the valid seen now
    ready_now = (prec_stall_percent == 0) || (prec_next_random() % 100 >= prec_stall_percent);
    if (checks_on && rst_n && reset_low_cycles == 0) begin
      if (prec_valid_before && !prec_ready_before) begin
        if (prec_out_valid !== 1'b1)
          report("prec_out_valid fell before its beat was taken");
        else if (prec_out_data !== prec_data_before)
          report("prec_out_data changed before its beat was taken");
      end
      if (prec_out_valid === 1'b1 && ready_now) begin
        prec_beats_total++;
        accept_prec(prec_out_data, cycle);
      end
    end
    prec_valid_before = rst_n && (prec_out_valid === 1'b1);
    prec_ready_before = ready_now;
    prec_data_before = prec_out_data;
    prec_out_ready = ready_now;

    // acceptance logs of the row source and the peers
    // rows of a subband enter only a slot whose rows have formed their precoder
    while (rows.first_accept_log.size() > 0) begin
      at = rows.first_accept_log.pop_front();
      if (case_active && rows_started_slots < slot_count) begin
        slot = rows_started_slots;
        if (slot >= BUFFER_SUBBANDS && !slot_void[slot - BUFFER_SUBBANDS] &&
            (slot_prec_first[slot - BUFFER_SUBBANDS] < 0 || slot_prec_first[slot - BUFFER_SUBBANDS] > at))
          report($sformatf("rows of subband %0d taken while the buffer held eighteen subbands", slot_number[slot]));
        rows_started_slots++;
      end
    end
    while (rows.last_accept_log.size() > 0) begin
      at = rows.last_accept_log.pop_front();
      if (case_active && rows_done_slots < slot_count) begin
        slot_rows_done[rows_done_slots] = at;
        rows_done_slots++;
      end
    end
    while (up_peer.tx_header_log.size() > 0) begin
      beat = up_peer.tx_header_log.pop_front();
      at = up_peer.tx_header_cycle_log.pop_front();
      slot = (case_active && header_kind(beat) == KIND_GRAM) ? slot_of_header(header_subband(beat), 1'b0) : -1;
      if (slot >= 0)
        slot_up_header[slot] = at;
    end
    while (dn_peer.tx_header_log.size() > 0) begin
      beat = dn_peer.tx_header_log.pop_front();
      at = dn_peer.tx_header_cycle_log.pop_front();
      slot = case_active ? slot_of_header(header_subband(beat), 1'b1) : -1;
      if (slot >= 0)
        slot_eigen_header[slot] = at;
    end
    for (stream = 0; stream < 2; stream++) begin
      while ((stream == 0 ? dn_peer.rx_beat_log.size() : up_peer.rx_beat_log.size()) > 0) begin
        bit dropped;
        if (stream == 0) begin
          beat = dn_peer.rx_beat_log.pop_front();
          at = dn_peer.rx_cycle_log.pop_front();
          dropped = dn_peer.rx_drop_log.pop_front();
        end else begin
          beat = up_peer.rx_beat_log.pop_front();
          at = up_peer.rx_cycle_log.pop_front();
          dropped = up_peer.rx_drop_log.pop_front();
        end
        if (dropped)
          receive_drop(stream);
        else if (rst_n)
          receive_beat(stream, beat, at);
      end
    end

    // release rows and messages of the running case
    if (case_active) begin
      while (rows_next_slot < slot_count && cycle >= slot_row_release[rows_next_slot]) begin
        for (int i = 0; i < SUBBAND_BEATS; i++)
          rows.send(chan_file[(rows_next_slot % case_used) * SUBBAND_BEATS + i], i == 0, i == SUBBAND_BEATS - 1);
        node_subbands++;
        rows_next_slot++;
      end
      for (stream = 0; stream < 2; stream++) begin
        while (send_next[stream] < send_messages[stream] &&
               (slot_void[send_slot[stream][send_next[stream]]] || send_ready(stream, send_next[stream]))) begin
          int message;
          message = send_next[stream];
          if (!slot_void[send_slot[stream][message]])
            for (int i = 0; i < send_length[stream][message]; i++)
              if (stream == 0)
                up_peer.send(send_beat[0][send_start[0][message] + i], i == 0);
              else
                dn_peer.send(send_beat[1][send_start[1][message] + i], i == 0);
          send_next[stream]++;
        end
      end
    end
    -> bench_step;
  end

  //--------------------------------------------------------------------------
  // Case completion and register checks

  function automatic bit case_complete();
    if (rows_next_slot < slot_count || !rows.idle() || rows.holding)
      return 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      if (send_next[stream] < send_messages[stream] || receive_active[stream])
        return 1'b0;
      for (int m = 0; m < expect_messages[stream]; m++)
        if (expect_state[stream][m] == 0)
          return 1'b0;
    end
    if (!up_peer.idle() || !dn_peer.idle())
      return 1'b0;

    // Rows already begun must reach 64 beats, even after an abort.
    if (prec_beat != 0)
      return 1'b0;
    for (int p = prec_position; p < prec_slots; p++)
      if (!slot_void[prec_order[p]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string case_progress();
    int matched [0:1];
    int outputs;
    for (int stream = 0; stream < 2; stream++) begin
      matched[stream] = 0;
      for (int m = 0; m < expect_messages[stream]; m++)
        if (expect_state[stream][m] != 0)
          matched[stream]++;
    end
    outputs = 0;
    for (int s = 0; s < slot_count; s++)
      if (slot_prec_last[s] >= 0)
        outputs++;
    return $sformatf({"rows of %0d/%0d subbands taken, up_rx %0d/%0d and dn_rx %0d/%0d messages released, ",
                      "dn_tx %0d/%0d and up_tx %0d/%0d messages seen, precoder of %0d/%0d subbands"},
                     rows_done_slots, slot_count, send_next[0], send_messages[0], send_next[1], send_messages[1],
                     matched[0], expect_messages[0], matched[1], expect_messages[1], outputs, prec_slots);
  endfunction

  function automatic int outputs_done();
    int count;
    count = 0;
    for (int s = 0; s < slot_count; s++)
      if (slot_prec_last[s] >= 0)
        count++;
    return count;
  endfunction

  // register model
  bit [31:0]   model_ctrl = 32'h0;
  bit [31:0]   model_layers = 32'd16;
  bit [31:0]   model_sigma2 = 32'h100;

  task automatic model_fabric_reset();
    model_ctrl = 32'h0;
    model_layers = 32'd16;
    model_sigma2 = 32'h100;
  endtask

  task automatic do_configure(input int role, input int layers, input bit [31:0] sigma2);
    model_ctrl = {29'd0, 2'(role), 1'b1};
    model_layers = 32'(layers);
    model_sigma2 = sigma2;
    ahb.write(REG_CTRL, model_ctrl);
    ahb.write(REG_LAYERS, model_layers);
    ahb.write(REG_SIGMA2, model_sigma2);
  endtask

  task automatic do_check_config();
    ahb.read_check(REG_CTRL, model_ctrl, 32'h7, "CTRL");
    ahb.read_check(REG_LAYERS, model_layers, 32'h1f, "LAYERS");
    ahb.read_check(REG_SIGMA2, model_sigma2, 32'hffff_ffff, "SIGMA2");
  endtask

  // Write NEXT_SUBBAND and follow it in the bench's count. An accepted value
  // takes one wait state, and a refused one a wait state before its ERROR.
  task automatic write_next_subband(input int value, input bit refused = 1'b0);
    int cycles;
    ahb.write(REG_NEXT_SUBBAND, 32'(value), refused ? ERROR_RESPONSE : OKAY);
    cycles = ahb.result_cycles[0];
    if (cycles != (refused ? 3 : 2))
      report($sformatf("NEXT_SUBBAND write of %0d took %0d data cycles, expected %0d", value, cycles,
                       refused ? 3 : 2));
    if (!refused)
      renumber_slots(value);
  endtask

  task automatic check_next_subband(input string what);
    ahb.read_check(REG_NEXT_SUBBAND, 32'(next_subband_number()), 32'h1f, {"NEXT_SUBBAND ", what});
    note($sformatf("NEXT_SUBBAND checked %s: %0d expected", what, next_subband_number()));
  endtask

  task automatic do_read_baselines();
    ahb.read(REG_DONE, done_baseline);
    ahb.read(REG_ABORTS, aborts_baseline);
    done_baseline_valid = 1'b1;
  endtask

  task automatic do_check_status(input bit busy_expected, input int held_expected);
    bit [31:0] expected;
    expected = '0;
    expected[0] = 1'b1;
    expected[1] = up_peer.link_up;
    expected[2] = dn_peer.link_up;
    expected[3] = busy_expected;
    expected[8:4] = 5'(held_expected);
    ahb.read_check(REG_STATUS, expected, 32'h1ff, "STATUS");
  endtask

  task automatic check_registers_after_case();
    bit [31:0] value;
    bit [127:0] last_eigen;
    int last_slot;
    bit found;

    do_check_status(1'b0, 0);
    do_check_config();
    check_next_subband({"after ", case_name});

    ahb.read(REG_ERROR, value);
    if ((value & 32'hf & ~case_error_ignore) !== (case_error_expect & ~case_error_ignore))
      report($sformatf("ERROR reads 0x%08h after %s, expected 0x%08h", value, case_name, case_error_expect));
    if ((value & 32'hf) != 0) begin
      ahb.write(REG_ERROR, value & 32'hf);
      repeat (COPY_SETTLE_HCLK)
        @(ahb.engine_step);
      ahb.read_check(REG_ERROR, 32'h0, 32'hf, "ERROR after clearing");
    end

    if (done_baseline_valid) begin
      ahb.read(REG_DONE, value);
      if (value != done_baseline + 32'(outputs_done()))
        report($sformatf("DONE reads %0d after %s, expected %0d", value, case_name,
                         done_baseline + 32'(outputs_done())));
      if (case_aborts_delta >= 0) begin
        ahb.read(REG_ABORTS, value);
        if (value != aborts_baseline + 32'(case_aborts_delta))
          report($sformatf("ABORTS reads %0d after %s, expected %0d", value, case_name,
                           aborts_baseline + 32'(case_aborts_delta)));
      end else begin
        ahb.read(REG_ABORTS, value);
        note($sformatf("ABORTS not checked after %s, reads %0d from %0d", case_name, value, aborts_baseline));
      end
    end
    if (case_error_ignore != 0)
      note($sformatf("ERROR bits 0x%0h not checked after %s", case_error_ignore, case_name));

    // The tail sends the shift it used in its eigenvector header.
    if (case_role == ROLE_TAIL) begin
      last_slot = -1;
      for (int m = 0; m < expect_messages[1]; m++)
        if (expect_kind[1][m] == KIND_EIGEN && expect_state[1][m] == 1 && expect_slot[1][m] >= last_slot) begin
          last_slot = expect_slot[1][m];
          last_eigen = expect_beat[1][expect_start[1][m]];
        end
      if (last_slot >= 0)
        ahb.read_check(REG_SHIFT, {26'd0, last_eigen[19:14]}, 32'h3f, "SHIFT");
    end

    // A middle or head node keeps the shift of the eigenvector message that
    // formed its last precoder rows.
    if (case_role == ROLE_MIDDLE || case_role == ROLE_HEAD) begin
      last_slot = -1;
      for (int slot = 0; slot < slot_count; slot++)
        if (slot_prec_last[slot] >= 0)
          last_slot = slot;
      found = 1'b0;
      for (int m = 0; m < send_messages[1]; m++)
        if (last_slot >= 0 && send_slot[1][m] == last_slot &&
            header_kind(send_beat[1][send_start[1][m]]) == KIND_EIGEN) begin
          last_eigen = send_beat[1][send_start[1][m]];
          found = 1'b1;
        end
      if (found)
        ahb.read_check(REG_SHIFT, {26'd0, last_eigen[19:14]}, 32'h3f, "SHIFT");
    end
  endtask

  task automatic do_finish_case(input longint timeout, input bit registers);
    longint deadline;
    deadline = cycle + timeout;
    while (!case_complete()) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("watchdog: %s stalled, %s", case_name, case_progress()), 1'b1);
        finish_run();
      end
    end
    repeat (QUIET_CYCLES)
      @(bench_step);
    if (up_peer.link_up && up_peer.send_credits != LINK_CREDITS)
      report($sformatf("upstream link holds %0d credits after %s, expected all %0d returned",
                       up_peer.send_credits, case_name, LINK_CREDITS));
    if (dn_peer.link_up && dn_peer.send_credits != LINK_CREDITS)
      report($sformatf("downstream link holds %0d credits after %s, expected all %0d returned",
                       dn_peer.send_credits, case_name, LINK_CREDITS));
    note($sformatf("%s complete: %0d subbands out", case_name, outputs_done()));
    if (registers)
      check_registers_after_case();
    case_active = 1'b0;
  endtask

  function automatic longint case_timeout();
    return longint'(slot_count) * 14000 + reply_delay * slot_count + 20000;
  endfunction

  //--------------------------------------------------------------------------
  // Bring-up

  task automatic set_peers(input bit upstream, input bit downstream);
    up_peer.ready_level = upstream;
    dn_peer.ready_level = downstream;
  endtask

  function automatic bit peers_up(input bit upstream, input bit downstream);
    return up_node_ready === 1'b1 && dn_node_ready === 1'b1 &&
           (!upstream || up_peer.send_credits == LINK_CREDITS) &&
           (!downstream || dn_peer.send_credits == LINK_CREDITS);
  endfunction

  task automatic wait_node_up(input string what);
    longint deadline;
    deadline = cycle + 4000;
    while (!peers_up(up_peer.ready_level, dn_peer.ready_level)) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("node not up with its credits %s", what));
        finish_run();
      end
    end
  endtask

  task automatic peers_for_role(input int role);
    case (role)
      ROLE_MIDDLE: set_peers(1'b1, 1'b1);
      ROLE_HEAD: set_peers(1'b0, 1'b1);
      ROLE_TAIL: set_peers(1'b1, 1'b0);
      default: set_peers(1'b0, 1'b0);
    endcase
  endtask

  // power-up
  task automatic power_up();
    rst_n = 1'b0;
    repeat (3)
      @(ahb.engine_step);
    ahb.release_reset();
    repeat (10)
      @(bench_step);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ahb.read_check(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
  endtask

  task automatic do_bring_up();
    power_up();
    do_configure(case_role, case_layers, case_sigma2);
    peers_for_role(case_role);
    wait_node_up("after power-up");
    repeat (CONFIG_SETTLE)
      @(bench_step);
  endtask

  // Assert rst_n between edges, then wait until it has reached the ports, so
  // that no beat of the next case is offered while they can still take it.
  task automatic core_reset_begin();
    @(bench_step);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    abandon_case();
    note("core reset asserted");
    repeat (RESET_LATENCY)
      @(bench_step);
  endtask

  // Release rst_n on an hclk falling edge, together with the first address
  // phase of a register write when one is given.
  task automatic core_reset_end(input bit with_write = 1'b0, input bit [11:0] addr = '0,
                                input bit [31:0] data = '0);
    repeat (CORE_RESET_CYCLES)
      @(bench_step);
    @(posedge hclk);
    if (with_write) begin
      ahb.set_transfer(0, addr, 1'b1, data, OKAY);
      ahb.submit(1);
    end
    @(ahb.engine_step);
    rst_n = 1'b1;
    rows.first_ready_cycle = -1;
    rows.first_accept_cycle = -1;
    note("core reset released");
    if (with_write)
      ahb.wait_done();
  endtask

  // A chan_in beat must be taken in the first cycle that chan_in_ready is high.
  task automatic check_first_row_taken(input string what);
    longint deadline;
    deadline = cycle + 4000;
    while (chan_in_ready !== 1'b1) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("chan_in_ready never rose %s", what));
        return;
      end
    end
    repeat (2)
      @(bench_step);
    if (rows.first_accept_cycle < 0 || rows.first_accept_cycle != rows.first_ready_cycle)
      report($sformatf("first row beat %s not taken in the first ready cycle", what));
    else
      note($sformatf("first row beat %s taken in the first ready cycle", what));
  endtask

  //--------------------------------------------------------------------------
  // Service process. The longer steps run here, so that each call from a
  // test is a request and a wait rather than a copy of the whole step.

  localparam int SERVICE_FINISH = 1;
  localparam int SERVICE_BRING_UP = 2;
  localparam int SERVICE_CONFIGURE = 3;
  localparam int SERVICE_STATUS = 4;
  localparam int SERVICE_CONFIG_CHECK = 5;
  localparam int SERVICE_BASELINES = 6;

  int          service_operation = 0;
  longint      service_timeout = 0;
  bit          service_registers = 1'b0;
  int          service_role = 0;
  int          service_layers = 0;
  bit [31:0]   service_sigma2 = '0;
  bit          service_busy = 1'b0;
  int          service_held = 0;

  initial begin : service
    forever begin
      @(bench_step);
      case (service_operation)
        SERVICE_FINISH: do_finish_case(service_timeout, service_registers);
        SERVICE_BRING_UP: do_bring_up();
        SERVICE_CONFIGURE: do_configure(service_role, service_layers, service_sigma2);
        SERVICE_STATUS: do_check_status(service_busy, service_held);
        SERVICE_CONFIG_CHECK: do_check_config();
        SERVICE_BASELINES: do_read_baselines();
        default: ;
      endcase
      service_operation = 0;
    end
  end

  task automatic call_service(input int operation);
    service_operation = operation;
    while (service_operation != 0)
      @(bench_step);
  endtask

  task automatic finish_case(input longint timeout, input bit registers = 1'b1);
    service_timeout = timeout;
    service_registers = registers;
    call_service(SERVICE_FINISH);
  endtask

  task automatic bring_up_for_case();
    call_service(SERVICE_BRING_UP);
  endtask

  task automatic configure(input int role, input int layers, input bit [31:0] sigma2);
    service_role = role;
    service_layers = layers;
    service_sigma2 = sigma2;
    call_service(SERVICE_CONFIGURE);
  endtask

  task automatic check_status(input bit busy_expected, input int held_expected);
    service_busy = busy_expected;
    service_held = held_expected;
    call_service(SERVICE_STATUS);
  endtask

  task automatic check_config_registers();
    call_service(SERVICE_CONFIG_CHECK);
  endtask

  task automatic read_baselines();
    call_service(SERVICE_BASELINES);
  endtask

  //--------------------------------------------------------------------------
  // Figures

  function automatic longint tail_interval();
    longint longest;
    longest = -1;
    for (int s = 1; s < slot_count; s++)
      if (slot_prec_last[s] >= 0 && slot_prec_last[s - 1] >= 0 && slot_prec_last[s] - slot_prec_last[s - 1] > longest)
        longest = slot_prec_last[s] - slot_prec_last[s - 1];
    return longest;
  endfunction

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    load_case("workload");
    if (case_role != ROLE_TAIL || case_subbands < 3)
      report("the workload case must be a tail with at least three subbands");
    cycle_limit = 60000;
    bring_up_for_case();
    read_baselines();
    option_subbands = WORKLOAD_SUBBANDS;
    start_case();
    finish_case(case_timeout());
    for (int s = 1; s < slot_count; s++)
      note($sformatf("subband %0d: last precoder beat %0d cycles after the previous subband's",
                     slot_number[s], slot_prec_last[s] - slot_prec_last[s - 1]));
    if (tail_interval() < 0)
      report("no interval between successive subbands was measured");
    else
      $display("FIGURE tail_cycles %0d", tail_interval());
  endtask

  task automatic run_relay();
    longint forward;
    longint backward;
    longint longest;

    // Each subband arrives after the previous one has left, as it does at
    // the tail's pace, so none waits behind another.
    load_case("relay");
    cycle_limit = 20000;
    bring_up_for_case();
    read_baselines();
    option_serial = 1'b1;
    start_case();
    finish_case(case_timeout());

    // Forward from the Gram header accepted to the last dn_tx beat, return
    // from the eigenvector header accepted to the last precoder beat.
    longest = -1;
    for (int s = 0; s < slot_count; s++) begin
      if (slot_up_header[s] < 0 || slot_gram_out[s] < 0 || slot_eigen_header[s] < 0 || slot_prec_last[s] < 0) begin
        report($sformatf("subband %0d: relay timing not observed", slot_number[s]));
      end else begin
        forward = slot_gram_out[s] - slot_up_header[s];
        backward = slot_prec_last[s] - slot_eigen_header[s];
        note($sformatf("subband %0d: forward %0d, return %0d, relay %0d cycles", slot_number[s], forward,
                       backward, forward + backward));
        if (forward + backward > longest)
          longest = forward + backward;
      end
    end
    if (longest >= 0)
      $display("FIGURE relay_cycles %0d", longest);

    // Run the head case twice, so that a third subband meets the start rule.
    // Keep the upstream link up, because a falling ready would abort.
    load_case("head");
    configure(case_role, case_layers, case_sigma2);
    wait_node_up("as a head");
    repeat (CONFIG_SETTLE)
      @(bench_step);
    read_baselines();
    option_repeats = 2;
    option_reply_delay = HEAD_REPLY_CYCLES;
    start_case();
    finish_case(case_timeout());
    for (int s = 0; s < slot_count; s++)
      if (slot_gram_out[s] >= 0 && slot_rows_done[s] >= 0)
        note($sformatf("head subband %0d: rows in to last dn_tx beat %0d cycles", slot_number[s],
                       slot_gram_out[s] - slot_rows_done[s]));
  endtask

  // One period of the partial load: a subband whose eigenvectors return
  // after the tail's time, then the rest of the 11,000 cycles.
  task automatic run_partial();
    load_case("partial");
    cycle_limit = 20000;
    bring_up_for_case();
    read_baselines();
    option_subbands = 1;
    option_reply_delay = PACED_REPLY_CYCLES;
    start_case();
    finish_case(case_timeout());
    while (cycle < case_start_cycle + PACE_CYCLES)
      @(bench_step);
    note($sformatf("partial load period from cycle %0d to %0d", case_start_cycle, cycle));
  endtask

  task automatic run_idle();
    bit [31:0] value;
    cycle_limit = 10000;
    power_up();
    configure(ROLE_TAIL, 16, 32'h100);
    set_peers(1'b1, 1'b0);
    wait_node_up("for the idle run");
    read_baselines();
    for (int step = 0; step < IDLE_ACCESSES; step++) begin
      repeat (IDLE_ACCESS_CYCLES)
        @(bench_step);
      case (step % 4)
        0: check_status(1'b0, 0);
        1: ahb.write(REG_SIGMA2, model_sigma2);
        2: ahb.read_check(REG_SIGMA2, model_sigma2, 32'hffff_ffff, "SIGMA2");
        default: ahb.read_check(REG_DONE, done_baseline, 32'hffff_ffff, "DONE");
      endcase
    end
    ahb.read(REG_ERROR, value);
    if ((value & 32'hf) != 0)
      report($sformatf("ERROR reads 0x%08h at idle", value));
  endtask

  task automatic expect_unchanged(input string what);
    check_config_registers();
    check_next_subband({"after ", what});
    ahb.read_check(REG_ID, ID_VALUE, 32'hffff_ffff, {"ID after ", what});
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [11:0] reserved [0:5];
    bit [31:0] sigmas [0:4];

    cycle_limit = 40000;
    power_up();
    wait_node_up("with no links");
    repeat (200)
      @(bench_step);

    // reset values
    note("registers: reset values");
    ahb.read_check(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL at reset");
    ahb.read_check(REG_LAYERS, 32'd16, 32'hffff_ffff, "LAYERS at reset");
    ahb.read_check(REG_SIGMA2, 32'h100, 32'hffff_ffff, "SIGMA2 at reset");
    check_status(1'b0, 0);
    ahb.read_check(REG_ERROR, 32'h0, 32'hf, "ERROR at reset");
    ahb.read_check(REG_DONE, 32'h0, 32'hffff_ffff, "DONE at reset");
    ahb.read_check(REG_ABORTS, 32'h0, 32'hffff_ffff, "ABORTS at reset");
    ahb.read_check(REG_SHIFT, 32'h0, 32'h3f, "SHIFT at reset");
    check_next_subband("at reset");

    // writable fields, with burst and protection values that the slave ignores
    note("registers: writes and read-back");
    ahb.burst_value = 3'd1;
    ahb.protection_value = 4'b1110;
    for (int value_index = 0; value_index < 8; value_index++) begin
      model_ctrl = 32'(value_index);
      ahb.write(REG_CTRL, model_ctrl);
      ahb.read_check(REG_CTRL, model_ctrl, 32'h7, "CTRL");
    end
    for (int layers = 1; layers <= 16; layers++) begin
      model_layers = 32'(layers);
      ahb.write(REG_LAYERS, model_layers);
      ahb.read_check(REG_LAYERS, model_layers, 32'h1f, "LAYERS");
    end
    sigmas[0] = 32'h1;
    sigmas[1] = 32'hffff_ffff;
    sigmas[2] = 32'h8000_0000;
    sigmas[3] = 32'h0080_0000;
    sigmas[4] = 32'h0000_0100;
    for (int i = 0; i < 5; i++) begin
      model_sigma2 = sigmas[i];
      ahb.write(REG_SIGMA2, model_sigma2);
      ahb.read_check(REG_SIGMA2, model_sigma2, 32'hffff_ffff, "SIGMA2");
    end

    // No subband starts here, so every written value must read back once
    // the status copy has caught up.
    note("registers: NEXT_SUBBAND writes of 0 to 17");
    for (int number = 0; number < BUFFER_SUBBANDS; number++) begin
      write_next_subband(number);
      repeat (COPY_SETTLE_HCLK)
        @(ahb.engine_step);
      check_next_subband($sformatf("after a write of %0d", number));
    end
    note("registers: two NEXT_SUBBAND writes back to back");
    write_next_subband(4);
    write_next_subband(9);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("after writes of 4 and 9");
    ahb.burst_value = 3'd0;
    ahb.protection_value = 4'b0011;

    // refused values
    note("registers: refused values");
    model_layers = 32'd12;
    ahb.write(REG_LAYERS, model_layers);
    ahb.write(REG_LAYERS, 32'd0, ERROR_RESPONSE);
    ahb.write(REG_LAYERS, 32'd17, ERROR_RESPONSE);
    ahb.write(REG_LAYERS, 32'd31, ERROR_RESPONSE);
    ahb.write(REG_SIGMA2, 32'd0, ERROR_RESPONSE);
    write_next_subband(18, 1'b1);
    write_next_subband(31, 1'b1);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    expect_unchanged("refused values");

    // read-only registers keep their values
    note("registers: writes to read-only registers");
    ahb.write(REG_ID, 32'hffff_ffff, ANY_RESPONSE);
    ahb.write(REG_STATUS, 32'hffff_ffff, ANY_RESPONSE);
    ahb.write(REG_DONE, 32'hffff_ffff, ANY_RESPONSE);
    ahb.write(REG_ABORTS, 32'hffff_ffff, ANY_RESPONSE);
    ahb.write(REG_SHIFT, 32'hffff_ffff, ANY_RESPONSE);
    ahb.write(REG_ERROR, 32'hffff_ffff);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    ahb.read_check(REG_DONE, 32'h0, 32'hffff_ffff, "DONE after a write");
    ahb.read_check(REG_ABORTS, 32'h0, 32'hffff_ffff, "ABORTS after a write");
    ahb.read_check(REG_SHIFT, 32'h0, 32'h3f, "SHIFT after a write");
    ahb.read_check(REG_ERROR, 32'h0, 32'hf, "ERROR after a write of ones");
    expect_unchanged("writes to read-only registers");

    // addresses not listed
    note("registers: reserved and misaligned addresses");
    reserved[0] = 12'h02c;
    reserved[1] = 12'h028;
    reserved[2] = 12'h100;
    reserved[3] = 12'hffc;
    reserved[4] = 12'h009;
    reserved[5] = 12'h00e;
    for (int i = 0; i < 6; i++) begin
      ahb.write(reserved[i], 32'h5, ERROR_RESPONSE);
      ahb.read(reserved[i], value, ERROR_RESPONSE);
    end
    expect_unchanged("reserved addresses");

    // sizes other than a word
    note("registers: byte, halfword and doubleword transfers");
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb.write(REG_LAYERS, 32'h0505_0505, ERROR_RESPONSE, 3'(size));
      ahb.write(REG_SIGMA2, 32'h0505_0505, ERROR_RESPONSE, 3'(size));
      ahb.read(REG_LAYERS, value, ERROR_RESPONSE, 3'(size));
      ahb.write(REG_NEXT_SUBBAND, 32'h0505_0505, ERROR_RESPONSE, 3'(size));
      ahb.read(REG_NEXT_SUBBAND, value, ERROR_RESPONSE, 3'(size));
    end
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    expect_unchanged("other sizes");

    note("registers: misaligned NEXT_SUBBAND accesses");
    for (int offset = 1; offset < 4; offset++) begin
      ahb.write(REG_NEXT_SUBBAND + 12'(offset), 32'h5, ERROR_RESPONSE);
      ahb.read(REG_NEXT_SUBBAND + 12'(offset), value, ERROR_RESPONSE);
    end
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    expect_unchanged("misaligned NEXT_SUBBAND accesses");

    // transfers that do not select the slave
    note("registers: idle, busy and unselected transfers");
    ahb.set_transfer(0, REG_LAYERS, 1'b1, 32'd3, NO_TRANSFER, 3'd2, 2'd0);
    ahb.set_transfer(1, REG_LAYERS, 1'b1, 32'd4, NO_TRANSFER, 3'd2, 2'd1);
    ahb.set_transfer(2, REG_LAYERS, 1'b1, 32'd5, OTHER_SLAVE, 3'd2, 2'd2, 1'b0);
    ahb.set_transfer(3, REG_SIGMA2, 1'b1, 32'd6, OTHER_SLAVE, 3'd2, 2'd2, 1'b0, 2);
    ahb.run(4);
    expect_unchanged("unselected transfers");

    // back-to-back transfers
    note("registers: pipelined transfers");
    ahb.set_transfer(0, REG_LAYERS, 1'b1, 32'd5, OKAY);
    ahb.set_transfer(1, REG_LAYERS, 1'b0, 32'd0, OKAY);
    ahb.set_transfer(2, REG_SIGMA2, 1'b1, 32'h777, OKAY);
    ahb.set_transfer(3, REG_SIGMA2, 1'b0, 32'd0, OKAY);
    ahb.set_transfer(4, 12'h030, 1'b1, 32'd9, ERROR_RESPONSE);
    ahb.set_transfer(5, REG_LAYERS, 1'b1, 32'd9, OKAY);
    ahb.set_transfer(6, REG_LAYERS, 1'b0, 32'd0, OKAY);
    ahb.set_transfer(7, REG_SIGMA2, 1'b1, 32'd0, ERROR_RESPONSE);
    ahb.run(8);
    if (ahb.result_rdata[1][4:0] != 5'd5)
      report($sformatf("LAYERS read right after its write gave %0d, expected 5", ahb.result_rdata[1][4:0]));
    if (ahb.result_rdata[3] != 32'h777)
      report($sformatf("SIGMA2 read right after its write gave 0x%08h, expected 0x777", ahb.result_rdata[3]));
    if (ahb.result_rdata[6][4:0] != 5'd9)
      report($sformatf("LAYERS write after an ERROR response gave %0d, expected 9", ahb.result_rdata[6][4:0]));
    model_layers = 32'd9;
    model_sigma2 = 32'h777;
    expect_unchanged("pipelined transfers");

    // The fabric reset returns every register to its reset value, but the
    // core keeps its subband count.
    note("registers: fabric reset with a read in its first cycle");
    write_next_subband(6);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("before the fabric reset");
    ahb.write(REG_CTRL, 32'h5);
    ahb.assert_reset(3);
    ahb.set_transfer(0, REG_LAYERS, 1'b0, 32'd0, OKAY);
    ahb.run(1, 1'b1);
    if (ahb.result_rdata[0] != 32'd16)
      report($sformatf("LAYERS read in the first cycle after hresetn gave %0d, expected 16", ahb.result_rdata[0]));
    model_fabric_reset();
    check_config_registers();
    ahb.read_check(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after the fabric reset");
    ahb.read_check(REG_ERROR, 32'h0, 32'hf, "ERROR after the fabric reset");
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_status(1'b0, 0);
    check_next_subband("after the fabric reset");

    // A core reset alone restarts the count at 0 and keeps the registers.
    note("registers: core reset after a NEXT_SUBBAND write of 14");
    write_next_subband(14);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("before the core reset");
    core_reset_begin();
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("during the core reset");
    core_reset_end();
    wait_node_up("after the core reset");
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_status(1'b0, 0);
    expect_unchanged("the core reset");
  endtask

  task automatic check_first_headers(input int expected, input string what);
    for (int stream = 0; stream < 2; stream++)
      if (first_header_subband[stream] != expected)
        report($sformatf("first %s header %s carried subband %0d, expected %0d", stream == 0 ? "dn_tx" : "up_tx",
                         what, first_header_subband[stream], expected));
    note($sformatf("first dn_tx and up_tx headers %s checked for subband %0d", what, expected));
  endtask

  task automatic run_reset_core();
    longint beats_before;
    cycle_limit = 40000;
    load_case("relay");
    bring_up_for_case();

    // core reset during the forward pass
    note("core reset during a forward pass");
    start_case();
    while (slot_up_header[0] < 0 || cycle < slot_up_header[0] + 40)
      @(bench_step);
    core_reset_begin();
    start_case();
    core_reset_end(1'b1, REG_SIGMA2, model_sigma2);
    check_config_registers();
    check_first_row_taken("after the core reset");
    finish_case(case_timeout());
    check_first_headers(0, "after the core reset");

    // core reset while precoder rows leave
    note("core reset during precoder output");
    start_case();
    while (prec_position == 0 && prec_beat < 10)
      @(bench_step);
    core_reset_begin();
    note("NEXT_SUBBAND write of 11 while rst_n is low");
    write_next_subband(11);
    start_case();
    core_reset_end();
    check_first_row_taken("after the second core reset");
    finish_case(case_timeout());
    check_first_headers(11, "after the second core reset");

    // core reset at L=8 followed by a subband at L=16
    note("core reset at L=8, then a subband at L=16");
    load_case("partial");
    configure(case_role, case_layers, case_sigma2);
    repeat (CONFIG_SETTLE)
      @(bench_step);
    beats_before = dn_peer.beats_received;
    start_case();
    while (dn_peer.beats_received < beats_before + 12)
      @(bench_step);
    core_reset_begin();
    load_case("relay");
    start_case();
    model_layers = 32'(case_layers);
    core_reset_end(1'b1, REG_LAYERS, model_layers);
    model_sigma2 = case_sigma2;
    ahb.write(REG_SIGMA2, model_sigma2);
    check_first_row_taken("after the core reset at L=8");
    finish_case(case_timeout());
  endtask

  task automatic run_reset_fabric();
    cycle_limit = 30000;
    load_case("relay");
    bring_up_for_case();
    read_baselines();

    // three writes, the last one still crossing when hresetn falls
    option_hold_rows_from = 1;
    start_case();
    while (slot_up_header[0] < 0 || cycle < slot_up_header[0] + 20)
      @(bench_step);
    note("three writes, then the fabric reset");
    ahb.write(REG_LAYERS, 32'd8);
    ahb.write(REG_SIGMA2, 32'h555);
    ahb.write(REG_LAYERS, 32'd8);
    ahb.assert_reset(3);
    model_fabric_reset();
    model_ctrl = {29'd0, 2'(case_role), 1'b1};
    ahb.set_transfer(0, REG_CTRL, 1'b1, model_ctrl, OKAY);
    ahb.run(1, 1'b1);
    note("fabric reset released with a write in its first cycle");
    check_config_registers();
    repeat (CONFIG_SETTLE)
      @(bench_step);
    release_rows(1);
    finish_case(case_timeout());
  endtask

  task automatic watch_ready_drop(input bit upstream_reset);
    longint fall;
    longint rise;
    logic opposite;
    logic same;
    fall = -1;
    rise = -1;
    for (int i = 0; i < 60; i++) begin
      @(bench_step);
      if (i == PEER_RESET_CYCLES) begin
        if (upstream_reset)
          up_peer.ready_level = 1'b1;
        else
          dn_peer.ready_level = 1'b1;
      end
      opposite = upstream_reset ? dn_node_ready : up_node_ready;
      same = upstream_reset ? up_node_ready : dn_node_ready;
      if (same !== 1'b1)
        report($sformatf("%s node ready fell although only the peer on that link reset",
                         upstream_reset ? "upstream" : "downstream"));
      if (fall < 0 && opposite !== 1'b1)
        fall = i;
      if (fall >= 0 && rise < 0 && opposite === 1'b1)
        rise = i;
    end
    if (fall < 0 || fall > 8)
      report($sformatf("opposite node ready did not fall within 8 cycles of the peer's (fell at %0d)", fall));
    else if (rise < 0 || rise - fall < READY_DROP_CYCLES || rise - fall > READY_DROP_CYCLES + 4)
      report($sformatf("opposite node ready was low for %0d cycles, expected %0d", rise - fall, READY_DROP_CYCLES));
    else
      note($sformatf("opposite node ready low for %0d cycles", rise - fall));
  endtask

  task automatic run_reset_peer();
    longint beats_before;
    cycle_limit = 30000;
    load_case("relay");
    bring_up_for_case();

    // upstream neighbour resets while it sends a Gram message
    note("upstream peer reset during a Gram message");
    read_baselines();
    option_hold_rows_from = 1;
    start_case();
    while (slot_up_header[0] < 0 || cycle < slot_up_header[0] + 40)
      @(bench_step);
    up_peer.ready_level = 1'b0;
    void_slot(0);
    watch_ready_drop(1'b1);
    wait_node_up("after the upstream peer reset");
    release_rows(1);
    case_error_expect = ERROR_ABORT;
    case_aborts_delta = 1;
    finish_case(case_timeout());

    // downstream neighbour resets while the node sends a Gram message
    note("downstream peer reset during a Gram message");
    read_baselines();
    option_hold_rows_from = 1;
    beats_before = dn_peer.beats_received;
    start_case();
    while (dn_peer.beats_received < beats_before + 30)
      @(bench_step);
    dn_peer.ready_level = 1'b0;
    void_slot(0);
    watch_ready_drop(1'b0);
    wait_node_up("after the downstream peer reset");
    release_rows(1);
    case_error_expect = ERROR_ABORT;
    case_aborts_delta = 1;
    finish_case(case_timeout());

    // upstream neighbour resets while precoder rows leave
    note("upstream peer reset during precoder output");
    read_baselines();
    option_hold_rows_from = 1;
    start_case();
    while (prec_position == 0 && prec_beat < 10)
      @(bench_step);
    up_peer.ready_level = 1'b0;
    void_slot(0);
    watch_ready_drop(1'b1);
    wait_node_up("after the upstream peer reset during precoder output");
    release_rows(1);
    case_error_expect = ERROR_ABORT;
    case_aborts_delta = 1;
    finish_case(case_timeout());
  endtask

  task automatic run_layers();
    string names [0:5];
    names[0] = "layers_15";
    names[1] = "layers_7";
    names[2] = "layers_8";
    names[3] = "layers_2";
    names[4] = "layers_1";
    names[5] = "single";
    cycle_limit = 60000;

    load_case(names[0]);
    bring_up_for_case();
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        load_case(names[i]);
      read_baselines();
      start_case();

      // The next case's configuration is written while this subband runs.
      if (i < 5) begin
        read_setup(names[i + 1]);
        while (slot_rows_done[0] < 0 || cycle < slot_rows_done[0] + 60)
          @(bench_step);
        model_layers = setup_scratch[1];
        model_sigma2 = setup_scratch[2];
        model_ctrl = {29'd0, setup_scratch[0][1:0], 1'b1};
        ahb.write(REG_LAYERS, model_layers);
        ahb.write(REG_SIGMA2, model_sigma2);
        ahb.write(REG_CTRL, model_ctrl);
        if (outputs_done() > 0)
          report($sformatf("the writes during %s came after its subband", case_name));
        else
          note($sformatf("wrote the configuration of %s during the subband", names[i + 1]));
      end
      finish_case(case_timeout());
    end
  endtask

  task automatic run_extremes();
    string names [0:5];
    names[0] = "zero";
    names[1] = "fullscale";
    names[2] = "equalcols";
    names[3] = "sigma";
    names[4] = "negative";
    names[5] = "saturate";
    cycle_limit = 50000;

    load_case(names[0]);
    bring_up_for_case();
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        load_case(names[i]);
      if (i == 2) begin
        note("sigma2 = 0 is refused");
        ahb.write(REG_SIGMA2, 32'd0, ERROR_RESPONSE);
        check_config_registers();
      end
      configure(case_role, case_layers, case_sigma2);
      peers_for_role(case_role);
      wait_node_up($sformatf("for %s", case_name));
      repeat (CONFIG_SETTLE)
        @(bench_step);
      read_baselines();
      start_case();
      finish_case(case_timeout());
    end
  endtask

  task automatic run_stalls();
    longint deadline;
    cycle_limit = 30000;
    load_case("relay");
    rows.gap_percent = 30;
    rows.fill_idle_data = 1'b1;
    rows.random_state ^= seed;
    up_peer.send_gap_percent = 25;
    up_peer.fill_idle_data = 1'b1;
    up_peer.credit_delay_min = 1;
    up_peer.credit_delay_max = 12;
    up_peer.random_state ^= seed * 3;
    dn_peer.send_gap_percent = 25;
    dn_peer.fill_idle_data = 1'b1;
    dn_peer.credit_delay_min = 1;
    dn_peer.credit_delay_max = 12;
    dn_peer.random_state ^= seed * 7;
    prec_stall_percent = 40;
    prec_random ^= seed * 11;
    bring_up_for_case();
    read_baselines();

    // all rows first, then the Gram messages back to back
    option_repeats = 2;
    option_hold_messages = 1'b1;
    option_reply_delay = 0;
    start_case();
    deadline = cycle + 4000;
    while (rows_done_slots < slot_count && cycle < deadline)
      @(bench_step);
    repeat (200)
      @(bench_step);
    check_status(1'b0, slot_count);
    release_messages();
    finish_case(case_timeout());

    // Offer the rows of twenty subbands at once, so that the buffer fills
    // and the subband numbers wrap.
    note("twenty subbands at L=8 through a full buffer");
    rows.gap_percent = 0;
    up_peer.send_gap_percent = 0;
    up_peer.credit_delay_min = 2;
    up_peer.credit_delay_max = 2;
    dn_peer.send_gap_percent = 0;
    dn_peer.credit_delay_min = 2;
    dn_peer.credit_delay_max = 2;
    prec_stall_percent = 0;
    load_case("partial");
    configure(case_role, case_layers, case_sigma2);
    repeat (CONFIG_SETTLE)
      @(bench_step);
    read_baselines();
    option_repeats = 10;
    start_case();
    finish_case(case_timeout());

    // Hold the Gram messages until all rows are in, so that eigenvector
    // messages at L' = 12 arrive while the tiles are busy and are staged.
    note("middle_11 twice with the Gram messages back to back");
    load_case("middle_11");
    configure(case_role, case_layers, case_sigma2);
    repeat (CONFIG_SETTLE)
      @(bench_step);
    read_baselines();
    option_repeats = 2;
    option_hold_messages = 1'b1;
    option_reply_delay = 0;
    start_case();
    deadline = cycle + 4000;
    while (rows_done_slots < slot_count && cycle < deadline)
      @(bench_step);
    release_messages();
    finish_case(case_timeout());
  endtask

  task automatic run_mismatch();
    bit [31:0] value;
    cycle_limit = 40000;
    load_case("mismatch");
    bring_up_for_case();
    read_baselines();
    start_case();
    case_error_expect = ERROR_MISMATCH;
    case_error_ignore = ERROR_ABORT;
    case_aborts_delta = -1;
    finish_case(case_timeout(), 1'b0);
    check_status(1'b0, 0);
    check_config_registers();
    check_next_subband("after the layer mismatch");
    ahb.read(REG_DONE, value);
    if (value != done_baseline + 32'(outputs_done()))
      report($sformatf("DONE reads %0d after the mismatch case, expected %0d", value,
                       done_baseline + 32'(outputs_done())));

    // Write ERROR behind another slave's wait states. Taken while hready is
    // low, the write would clear the sticky bit with the other slave's data.
    ahb.read(REG_ERROR, value);
    if ((value & ERROR_MISMATCH) == 0)
      report($sformatf("ERROR reads 0x%08h after the mismatch case, layer mismatch not set", value));
    ahb.set_transfer(0, REG_ERROR, 1'b1, 32'hffff_ffff, OTHER_SLAVE, 3'd2, 2'd2, 1'b0, 3);
    ahb.set_transfer(1, REG_ERROR, 1'b1, 32'h0, OKAY);
    ahb.run(2);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    ahb.read_check(REG_ERROR, value, 32'hf, "ERROR after a write behind another slave's wait states");
    ahb.write(REG_ERROR, value & 32'hf);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    ahb.read_check(REG_ERROR, 32'h0, 32'hf, "ERROR after clearing");

    // abort messages both ways, a header of unknown kind and a repeated
    // Gram message
    note("abort messages, an unknown kind and a repeated Gram message");
    load_case("relay");
    read_baselines();
    option_repeats = 2;
    option_abort_from_down[1] = 1'b1;
    option_abort_from_up[2] = 1'b1;
    option_unknown_kind = 1'b1;
    option_repeat_gram[0] = 1'b1;
    start_case();
    case_error_expect = ERROR_ABORT_MESSAGE | ERROR_UNKNOWN_KIND;
    case_aborts_delta = -1;
    finish_case(case_timeout());

    // Renumber the node, then send a Gram message for a subband that it
    // neither holds nor takes next.
    note("subband mismatch after a NEXT_SUBBAND write of 13");
    write_next_subband(13);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("after a write of 13");
    read_baselines();
    option_subbands = 1;
    option_stray_offset = 9;
    start_case();
    case_error_expect = ERROR_MISMATCH;
    case_error_ignore = ERROR_ABORT;
    case_aborts_delta = -1;
    finish_case(case_timeout());

    // The subband under way keeps its number and the next one takes the
    // written value.
    note("NEXT_SUBBAND write of 2 during a subband");
    read_baselines();
    option_hold_rows_from = 1;
    start_case();
    while (slot_up_header[0] < 0 || cycle < slot_up_header[0] + 40)
      @(bench_step);
    write_next_subband(2);
    repeat (COPY_SETTLE_HCLK)
      @(ahb.engine_step);
    check_next_subband("after a write of 2 during a subband");
    release_rows(1);
    finish_case(case_timeout());
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    #0;
    $display("[0] test %s, seed %0d, core clock %0.5f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "relay": run_relay();
      "partial": run_partial();
      "idle": run_idle();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_peer": run_reset_peer();
      "layers": run_layers();
      "extremes": run_extremes();
      "stalls": run_stalls();
      "mismatch": run_mismatch();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
