// Parakeet-EPC four-node chain testbench

`timescale 1ns/1ps

module epc_chain_tb;

  import epc_chain_pkg::*;

  localparam int NODES = 4;
  localparam int LINKS = NODES - 1;
  localparam int STREAMS = 2 * LINKS;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_LAYERS = 12'h008;
  localparam bit [11:0] REG_SIGMA2 = 12'h00c;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_ERROR = 12'h014;
  localparam bit [11:0] REG_DONE = 12'h018;
  localparam bit [11:0] REG_ABORTS = 12'h01c;
  localparam bit [11:0] REG_NEXT_SUBBAND = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h4550_4301;

  // ERROR bits
  localparam bit [31:0] ERROR_MISMATCH = 32'h1;
  localparam bit [31:0] ERROR_ABORT = 32'h2;
  localparam bit [31:0] ERROR_ABORT_MESSAGE = 32'h4;

  localparam int ROLE_MIDDLE = 0;
  localparam int ROLE_HEAD = 1;
  localparam int ROLE_TAIL = 2;

  localparam int KIND_GRAM = 1;
  localparam int KIND_EIGEN = 2;
  localparam int KIND_ABORT = 3;

  // expected message states
  localparam int PENDING = 0;
  localparam int SEEN = 1;
  localparam int VOID = 2;
  localparam int DROPPED = 3;

  localparam int SUBBAND_BEATS = 64;
  localparam int BUFFER_SUBBANDS = 18;
  localparam int MAX_SUBBANDS = 128;
  localparam int MAX_CHAN = MAX_SUBBANDS * SUBBAND_BEATS;
  localparam int MAX_STREAM = 2048;
  localparam int MAX_MESSAGES = 128;
  localparam int MAX_SLOTS = 32;
  localparam int LINK_CREDITS = 8;
  localparam bit [127:0] SENTINEL = {4{32'hbadc_0de5}};

  // bench timing, in core clock cycles
  localparam int RESET_LATENCY = 4;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int CONFIG_SETTLE = 64;
  localparam int QUIET_CYCLES = 100;
  localparam int COPY_SETTLE_HCLK = 40;
  localparam int STALL_LIMIT = 8000;
  localparam int READY_DROP_CYCLES = 16;
  localparam int READY_WATCH_CYCLES = 40;
  localparam int HOLD_CYCLES = 5000;
  localparam int REPORT_LIMIT = 30;

  string       node_name [NODES] = '{"head", "middle1", "middle2", "tail"};
  int          node_role [NODES] = '{ROLE_HEAD, ROLE_MIDDLE, ROLE_MIDDLE, ROLE_TAIL};

  //--------------------------------------------------------------------------
  // Clocks

  string       test_name;
  string       case_folder;
  real         period_ns = 1.01725;
  real         hclk_half_ns = 2.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;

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
  // Nodes and links

  logic [NODES-1:0] rst_n = '0;

  logic [127:0] chan_in_data [NODES];
  logic         chan_in_valid [NODES];
  wire          chan_in_ready [NODES];
  wire  [127:0] prec_out_data [NODES];
  wire          prec_out_valid [NODES];
  logic         prec_out_ready [NODES];
  logic [127:0] up_rx_data [NODES];
  logic         up_rx_valid [NODES];
  wire          up_rx_credit [NODES];
  wire  [127:0] up_tx_data [NODES];
  wire          up_tx_valid [NODES];
  logic         up_tx_credit [NODES];
  wire          up_node_ready [NODES];
  logic         up_peer_ready [NODES];
  wire  [127:0] dn_tx_data [NODES];
  wire          dn_tx_valid [NODES];
  logic         dn_tx_credit [NODES];
  logic [127:0] dn_rx_data [NODES];
  logic         dn_rx_valid [NODES];
  wire          dn_rx_credit [NODES];
  wire          dn_node_ready [NODES];
  logic         dn_peer_ready [NODES];

  initial begin
    for (int n = 0; n < NODES; n++) begin
      chan_in_data[n] = '0;
      chan_in_valid[n] = 1'b0;
      prec_out_ready[n] = 1'b0;
      up_rx_data[n] = '0;
      up_rx_valid[n] = 1'b0;
      up_tx_credit[n] = 1'b0;
      up_peer_ready[n] = 1'b0;
      dn_rx_data[n] = '0;
      dn_rx_valid[n] = 1'b0;
      dn_tx_credit[n] = 1'b0;
      dn_peer_ready[n] = 1'b0;
    end
  end

  // Pass every link signal on at the falling edge, up_* of node n + 1 to
  // dn_* of node n. A port register changes only at the rising edge, so the
  // neighbour sees it in the same cycle as over a wire, and no simulator
  // can order a gated clock in one node against a flop of the next. The
  // head's upstream link and the tail's downstream link stay idle and down.
  task automatic relay_links();
    for (int n = 0; n < NODES - 1; n++) begin
      up_rx_data[n + 1] = dn_tx_data[n];
      up_rx_valid[n + 1] = dn_tx_valid[n];
      up_peer_ready[n + 1] = dn_node_ready[n];
      dn_tx_credit[n] = up_rx_credit[n + 1];
      dn_rx_data[n] = up_tx_data[n + 1];
      dn_rx_valid[n] = up_tx_valid[n + 1];
      dn_peer_ready[n] = up_node_ready[n + 1];
      up_tx_credit[n + 1] = dn_rx_credit[n];
    end
  endtask

  for (genvar n = 0; n < NODES; n++) begin : node
    wire        hresetn;
    wire        ahb_hsel;
    wire [11:0] ahb_haddr;
    wire [1:0]  ahb_htrans;
    wire        ahb_hwrite;
    wire [2:0]  ahb_hsize;
    wire [2:0]  ahb_hburst;
    wire [3:0]  ahb_hprot;
    wire [31:0] ahb_hwdata;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;

    epc_top dut (
      .clk            (clk),
      .hclk           (hclk),
      .rst_n          (rst_n[n]),
      .hresetn        (hresetn),
      .chan_in_data   (chan_in_data[n]),
      .chan_in_valid  (chan_in_valid[n]),
      .chan_in_ready  (chan_in_ready[n]),
      .prec_out_data  (prec_out_data[n]),
      .prec_out_valid (prec_out_valid[n]),
      .prec_out_ready (prec_out_ready[n]),
      .up_rx_data     (up_rx_data[n]),
      .up_rx_valid    (up_rx_valid[n]),
      .up_rx_credit   (up_rx_credit[n]),
      .up_tx_data     (up_tx_data[n]),
      .up_tx_valid    (up_tx_valid[n]),
      .up_tx_credit   (up_tx_credit[n]),
      .up_node_ready  (up_node_ready[n]),
      .up_peer_ready  (up_peer_ready[n]),
      .dn_tx_data     (dn_tx_data[n]),
      .dn_tx_valid    (dn_tx_valid[n]),
      .dn_tx_credit   (dn_tx_credit[n]),
      .dn_rx_data     (dn_rx_data[n]),
      .dn_rx_valid    (dn_rx_valid[n]),
      .dn_rx_credit   (dn_rx_credit[n]),
      .dn_node_ready  (dn_node_ready[n]),
      .dn_peer_ready  (dn_peer_ready[n]),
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
  end

  link_monitor  links [LINKS];
  row_feeder    feeders [NODES];
  precoder_sink sinks [NODES];

  initial begin
    for (int l = 0; l < LINKS; l++)
      links[l] = new($sformatf("%s-%s", node_name[l], node_name[l + 1]));
    for (int n = 0; n < NODES; n++) begin
      feeders[n] = new();
      sinks[n] = new(node_name[n], 32'(n + 1) * 32'h9e37_79b9);
    end
  end

  //--------------------------------------------------------------------------
  // Register access by node

  task automatic reg_write(input int n, input bit [11:0] addr, input bit [31:0] data);
    case (n)
      0: node[0].ahb.write(addr, data);
      1: node[1].ahb.write(addr, data);
      2: node[2].ahb.write(addr, data);
      default: node[3].ahb.write(addr, data);
    endcase
  endtask

  task automatic reg_read(input int n, input bit [11:0] addr, output bit [31:0] data);
    case (n)
      0: node[0].ahb.read(addr, data);
      1: node[1].ahb.read(addr, data);
      2: node[2].ahb.read(addr, data);
      default: node[3].ahb.read(addr, data);
    endcase
  endtask

  task automatic reg_check(input int n, input bit [11:0] addr, input bit [31:0] expected,
                           input bit [31:0] mask, input string name);
    string label;
    label = $sformatf("%s %s", node_name[n], name);
    case (n)
      0: node[0].ahb.read_check(addr, expected, mask, label);
      1: node[1].ahb.read_check(addr, expected, mask, label);
      2: node[2].ahb.read_check(addr, expected, mask, label);
      default: node[3].ahb.read_check(addr, expected, mask, label);
    endcase
  endtask

  task automatic fabric_reset_release(input int n);
    case (n)
      0: node[0].ahb.release_reset();
      1: node[1].ahb.release_reset();
      2: node[2].ahb.release_reset();
      default: node[3].ahb.release_reset();
    endcase
  endtask

  task automatic wait_hclk(input int count);
    node[0].ahb.wait_cycles(count);
  endtask

  function automatic int bus_errors(input int n, output string first);
    case (n)
      0: begin first = node[0].ahb.first_error; return node[0].ahb.errors; end
      1: begin first = node[1].ahb.first_error; return node[1].ahb.errors; end
      2: begin first = node[2].ahb.first_error; return node[2].ahb.errors; end
      default: begin first = node[3].ahb.first_error; return node[3].ahb.errors; end
    endcase
  endfunction

  function automatic longint bus_transfers(input int n);
    case (n)
      0: return node[0].ahb.transfers_done;
      1: return node[1].ahb.transfers_done;
      2: return node[2].ahb.transfers_done;
      default: return node[3].ahb.transfers_done;
    endcase
  endfunction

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

  longint      longest_quiet = 0;


  task automatic finish_run();
    int total;
    int count;
    string reason;
    string first;

    for (int l = 0; l < LINKS; l++)
      note($sformatf("%s link: %0d beats down, %0d up, %0d and %0d credits, %0d drops", links[l].name,
                     links[l].beats[0], links[l].beats[1], links[l].credit_pulses[0],
                     links[l].credit_pulses[1], links[l].link_drops));
    for (int n = 0; n < NODES; n++)
      note($sformatf("%s: %0d row beats (%0d cycles waiting), %0d precoder beats (%0d cycles stalled), %s",
                     node_name[n], feeders[n].beats_taken, feeders[n].total_waits(), sinks[n].beats_taken,
                     sinks[n].stalled_cycles, $sformatf("%0d register transfers", bus_transfers(n))));
    for (int l = 0; l < LINKS; l++)
      if (padded_beats[2 * l] + padded_beats[2 * l + 1] > 0)
        note($sformatf("%s link: %0d and %0d zero beats after an abort", links[l].name,
                       padded_beats[2 * l], padded_beats[2 * l + 1]));
    for (int n = 0; n < NODES; n++)
      if (feeders[n].total_waits() > 0)
        note($sformatf("%s: row beats waited in subbands (cycles)%s", node_name[n], feeders[n].describe_waits()));
    note($sformatf("longest time without a beat on any port: %0d cycles", longest_quiet));

    total = errors;
    reason = first_error;
    for (int l = 0; l < LINKS; l++) begin
      total += links[l].errors;
      if (reason == "")
        reason = links[l].first_error;
    end
    for (int n = 0; n < NODES; n++) begin
      total += sinks[n].errors;
      if (reason == "")
        reason = sinks[n].first_error;
      count = bus_errors(n, first);
      total += count;
      if (reason == "")
        reason = first;
    end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first at %s", total, reason);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Chain case

  bit [31:0]   setup_word [NODES][0:15];
  bit [31:0]   layer_word [NODES][0:MAX_SUBBANDS-1];
  bit [127:0]  chan_file [NODES][0:MAX_CHAN-1];
  bit [127:0]  prec_file [NODES][0:MAX_CHAN-1];
  bit [127:0]  tx_file [NODES][0:1][0:MAX_STREAM-1];
  int          prec_start [NODES][0:MAX_SUBBANDS-1];
  int          case_subbands = 0;
  bit [31:0]   case_sigma2 = '0;

  // messages of each node's dn_tx (0) and up_tx (1) file
  int          file_messages [NODES][0:1];
  int          file_start [NODES][0:1][0:MAX_MESSAGES-1];
  int          file_length [NODES][0:1][0:MAX_MESSAGES-1];
  int          file_subband [NODES][0:1][0:MAX_MESSAGES-1];

  bit [31:0]   scratch_word [0:MAX_SUBBANDS];
  bit [127:0]  scratch_beat [0:MAX_CHAN];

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
    if (layers < 1 || layers > 16 || header[127:20] != '0)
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

  // Read a file and check its length
  task automatic read_beats(input string path, input int count, input int size);
    for (int i = 0; i <= size; i++)
      scratch_beat[i] = SENTINEL;
    $readmemh(path, scratch_beat);
    if (count > size)
      report($sformatf("%s has %0d beats, more than the bench holds", path, count));
    else if (count == 0 && (scratch_beat[0] !== '0 || scratch_beat[1] !== SENTINEL))
      report($sformatf("%s should hold the single line 0", path));
    else if (count > 0 && (scratch_beat[count - 1] === SENTINEL || scratch_beat[count] !== SENTINEL))
      report($sformatf("%s does not hold the %0d beats that setup.hex states", path, count));
  endtask

  task automatic load_case();
    string folder;
    int outputs;
    int position;
    int length;
    int index;
    bit [127:0] header;

    for (int n = 0; n < NODES; n++) begin
      folder = {case_folder, node_name[n]};

      for (int i = 0; i <= MAX_SUBBANDS; i++)
        scratch_word[i] = SENTINEL[31:0];
      $readmemh({folder, "/setup.hex"}, scratch_word);
      for (int i = 0; i < 16; i++)
        setup_word[n][i] = scratch_word[i];
      if (setup_word[n][7] === SENTINEL[31:0] || setup_word[n][8] !== SENTINEL[31:0])
        report($sformatf("%s/setup.hex does not hold eight words", folder));
      if (int'(setup_word[n][0]) != node_role[n])
        report($sformatf("%s/setup.hex gives role %0d", folder, setup_word[n][0]));
      if (n == 0) begin
        case_subbands = int'(setup_word[n][2]);
        case_sigma2 = setup_word[n][1];
      end else if (int'(setup_word[n][2]) != case_subbands || setup_word[n][1] != case_sigma2) begin
        report($sformatf("%s/setup.hex disagrees with the head's", folder));
      end
      if (case_subbands < 1 || case_subbands > MAX_SUBBANDS) begin
        report($sformatf("%s/setup.hex gives %0d subbands", folder, case_subbands));
        finish_run();
      end

      for (int i = 0; i <= MAX_SUBBANDS; i++)
        scratch_word[i] = SENTINEL[31:0];
      $readmemh({folder, "/layers.hex"}, scratch_word);
      if (scratch_word[case_subbands - 1] === SENTINEL[31:0] || scratch_word[case_subbands] !== SENTINEL[31:0])
        report($sformatf("%s/layers.hex does not hold %0d words", folder, case_subbands));
      outputs = 0;
      for (int s = 0; s < MAX_SUBBANDS; s++) begin
        layer_word[n][s] = scratch_word[s];
        prec_start[n][s] = -1;
        if (s < case_subbands && scratch_word[s][8]) begin
          prec_start[n][s] = outputs * SUBBAND_BEATS;
          outputs++;
        end
      end

      read_beats({folder, "/chan.hex"}, int'(setup_word[n][3]), MAX_CHAN);
      if (int'(setup_word[n][3]) != case_subbands * SUBBAND_BEATS)
        report($sformatf("%s/chan.hex holds %0d beats for %0d subbands", folder, setup_word[n][3],
                         case_subbands));
      for (int i = 0; i < MAX_CHAN; i++)
        chan_file[n][i] = scratch_beat[i];
      read_beats({folder, "/prec.hex"}, int'(setup_word[n][6]), MAX_CHAN);
      if (int'(setup_word[n][6]) != outputs * SUBBAND_BEATS)
        report($sformatf("%s/prec.hex holds %0d beats for %0d subbands with output", folder,
                         setup_word[n][6], outputs));
      for (int i = 0; i < MAX_CHAN; i++)
        prec_file[n][i] = scratch_beat[i];

      // split the link files into messages, each tied to its case subband
      for (int which = 0; which < 2; which++) begin
        read_beats({folder, which == 0 ? "/dn_tx.hex" : "/up_tx.hex"}, int'(setup_word[n][4 + which]),
                   MAX_STREAM);
        for (int i = 0; i < MAX_STREAM; i++)
          tx_file[n][which][i] = scratch_beat[i];
        file_messages[n][which] = 0;
        position = 0;
        index = 0;
        while (position < int'(setup_word[n][4 + which])) begin
          header = tx_file[n][which][position];
          length = message_length(header);
          if (length < 0 || file_messages[n][which] >= MAX_MESSAGES) begin
            report($sformatf("%s link file %0d: beat %0d is not a header", folder, which, position));
            break;
          end
          while (index % BUFFER_SUBBANDS != header_subband(header) && index < case_subbands)
            index++;
          if (index >= case_subbands)
            report($sformatf("%s link file %0d: %s out of order", folder, which, describe_header(header)));
          file_start[n][which][file_messages[n][which]] = position;
          file_length[n][which][file_messages[n][which]] = length;
          file_subband[n][which][file_messages[n][which]] = index;
          file_messages[n][which]++;
          position += length;
        end
        if (position != int'(setup_word[n][4 + which]))
          report($sformatf("%s link file %0d ends inside a message", folder, which));
      end
    end
    note($sformatf("chain case: %0d subbands, sigma2 0x%08h, seed 0x%08h", case_subbands, case_sigma2,
                   setup_word[0][7]));
  endtask

  function automatic int case_layers(input int n, input int subband);
    return int'(layer_word[n][subband][4:0]);
  endfunction

  //--------------------------------------------------------------------------
  // Run window: slot k of a run is case subband run_first + k, and every
  // node numbers it k mod 18.

  int          run_first = 0;
  int          run_slots = 0;
  bit          slot_void [0:MAX_SLOTS-1];
  bit          slot_skipped [0:MAX_SLOTS-1];
  bit          slot_fed [0:MAX_SLOTS-1];
  longint      head_gram_cycle [0:MAX_SLOTS-1];
  longint      head_resolved [0:MAX_SLOTS-1];
  longint      prec_first [NODES][0:MAX_SLOTS-1];
  longint      prec_last [NODES][0:MAX_SLOTS-1];
  longint      rows_done [NODES][0:MAX_SLOTS-1];
  int          head_most_waiting = 0;

  // messages expected on each stream, 2 l for downstream and 2 l + 1 for
  // upstream on link l
  bit [127:0]  expect_beat [STREAMS][0:MAX_STREAM-1];
  int          expect_beats [STREAMS];
  int          expect_messages [STREAMS];
  int          expect_start [STREAMS][0:MAX_MESSAGES-1];
  int          expect_length [STREAMS][0:MAX_MESSAGES-1];
  int          expect_kind [STREAMS][0:MAX_MESSAGES-1];
  int          expect_slot [STREAMS][0:MAX_MESSAGES-1];
  int          expect_state [STREAMS][0:MAX_MESSAGES-1];
  longint      expect_first [STREAMS][0:MAX_MESSAGES-1];
  longint      expect_last [STREAMS][0:MAX_MESSAGES-1];
  bit          receive_active [STREAMS];
  int          receive_message [STREAMS];
  int          receive_position [STREAMS];
  int          receive_length [STREAMS];
  int          partial_drops [STREAMS];
  int          padded_beats [STREAMS];
  int          padded_message [STREAMS];
  longint      abort_seen [0:MAX_SLOTS-1];
  int          mismatch_reports = 0;
  bit          message_mismatched [STREAMS];
  bit          prec_mismatched [NODES];

  // precoder output order at each node
  int          prec_order [NODES][0:MAX_SLOTS-1];
  int          prec_slots [NODES];
  int          prec_position [NODES];
  int          prec_beat [NODES];

  function automatic string stream_name(input int stream);
    return {links[stream / 2].name, " ", links[stream / 2].direction_name(stream % 2)};
  endfunction

  task automatic add_expected(input int stream, input int n, input int which, input int message, input int slot);
    int index;
    bit [127:0] header;
    index = expect_messages[stream];
    if (index >= MAX_MESSAGES || expect_beats[stream] + file_length[n][which][message] > MAX_STREAM) begin
      report("expected messages exceed the bench's tables");
      return;
    end
    header = tx_file[n][which][file_start[n][which][message]];
    header[8:4] = 5'(slot % BUFFER_SUBBANDS);
    expect_start[stream][index] = expect_beats[stream];
    expect_length[stream][index] = file_length[n][which][message];
    expect_kind[stream][index] = header_kind(header);
    expect_slot[stream][index] = slot;
    expect_state[stream][index] = PENDING;
    expect_first[stream][index] = -1;
    expect_last[stream][index] = -1;
    expect_beat[stream][expect_beats[stream]] = header;
    for (int i = 1; i < file_length[n][which][message]; i++)
      expect_beat[stream][expect_beats[stream] + i] = tx_file[n][which][file_start[n][which][message] + i];
    expect_beats[stream] += file_length[n][which][message];
    expect_messages[stream]++;
  endtask

  // Find the first or last beat of a message
  function automatic longint message_cycle(input int stream, input int kind, input int slot, input bit last);
    for (int m = 0; m < expect_messages[stream]; m++)
      if (expect_kind[stream][m] == kind && expect_slot[stream][m] == slot && expect_state[stream][m] == SEEN)
        return last ? expect_last[stream][m] : expect_first[stream][m];
    return -1;
  endfunction

  // Prepare the expected streams of a window
  task automatic start_window(input int first, input int count);
    int slot;
    if (first + count > case_subbands || count > MAX_SLOTS) begin
      report($sformatf("window of %0d subbands from %0d is outside the case", count, first));
      finish_run();
    end
    run_first = first;
    run_slots = count;
    for (int k = 0; k < MAX_SLOTS; k++) begin
      slot_void[k] = 1'b0;
      slot_skipped[k] = 1'b0;
      slot_fed[k] = 1'b0;
      head_gram_cycle[k] = -1;
      head_resolved[k] = -1;
      abort_seen[k] = -1;
      for (int n = 0; n < NODES; n++) begin
        prec_first[n][k] = -1;
        prec_last[n][k] = -1;
        rows_done[n][k] = -1;
      end
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      expect_beats[stream] = 0;
      expect_messages[stream] = 0;
      receive_active[stream] = 1'b0;
      partial_drops[stream] = 0;
      padded_beats[stream] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      for (int m = 0; m < file_messages[l][0]; m++) begin
        slot = file_subband[l][0][m] - first;
        if (slot >= 0 && slot < count)
          add_expected(2 * l, l, 0, m, slot);
      end
      for (int m = 0; m < file_messages[l + 1][1]; m++) begin
        slot = file_subband[l + 1][1][m] - first;
        if (slot >= 0 && slot < count)
          add_expected(2 * l + 1, l + 1, 1, m, slot);
      end
    end

    for (int n = 0; n < NODES; n++) begin
      prec_slots[n] = 0;
      prec_position[n] = 0;
      prec_beat[n] = 0;
      for (int k = 0; k < count; k++)
        if (prec_start[n][first + k] >= 0) begin
          prec_order[n][prec_slots[n]] = k;
          prec_slots[n]++;
        end
    end
    note($sformatf("window: case subbands %0d to %0d, %0d/%0d/%0d/%0d precoder subbands at the nodes",
                   first, first + count - 1, prec_slots[0], prec_slots[1], prec_slots[2], prec_slots[3]));
  endtask

  // Check the layer counts of a slot
  task automatic require_layers(input int slot, input int head, input int middle1, input int middle2,
                                input int tail);
    int wanted [NODES];
    wanted = '{head, middle1, middle2, tail};
    for (int n = 0; n < NODES; n++)
      if (case_layers(n, run_first + slot) != wanted[n])
        report($sformatf("case subband %0d has L=%0d at %s, the run needs %0d", run_first + slot,
                         case_layers(n, run_first + slot), node_name[n], wanted[n]));
  endtask

  // Offer rows at every node
  task automatic feed(input int from, input int to);
    for (int k = from; k <= to; k++) begin
      if (slot_fed[k])
        report($sformatf("slot %0d fed twice", k));
      slot_fed[k] = 1'b1;
      for (int n = 0; n < NODES; n++)
        for (int i = 0; i < SUBBAND_BEATS; i++)
          feeders[n].send(chan_file[n][(run_first + k) * SUBBAND_BEATS + i], k, i == SUBBAND_BEATS - 1);
    end
    note($sformatf("rows of subbands %0d to %0d offered at every node", from, to));
  endtask

  // Mark aborted slots
  task automatic void_slots(input int from, input int to);
    for (int k = from; k <= to; k++) begin
      slot_void[k] = 1'b1;
      for (int stream = 0; stream < STREAMS; stream++)
        for (int m = 0; m < expect_messages[stream]; m++)
          if (expect_slot[stream][m] == k && expect_state[stream][m] == PENDING)
            expect_state[stream][m] = VOID;
    end
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard of link messages

  bit          drops_allowed = 1'b0;
  bit          trace = 1'b0;

  task automatic receive_beat(input int stream, input bit [127:0] beat, input longint at);
    int message;
    int slot;
    int waiting;
    bit [127:0] expected;

    if (!receive_active[stream]) begin
      if (trace)
        note($sformatf("%s: %s", stream_name(stream), describe_header(beat)));

      // a header must match a pending message, or one of an aborted subband
      message = -1;
      for (int pass = 0; pass < 2 && message < 0; pass++)
        for (int m = 0; m < expect_messages[stream] && message < 0; m++)
          if (expect_state[stream][m] == (pass == 0 ? PENDING : VOID) &&
              expect_beat[stream][expect_start[stream][m]] === beat)
            message = m;
      receive_active[stream] = 1'b1;
      receive_message[stream] = message;
      receive_position[stream] = 0;
      message_mismatched[stream] = 1'b0;
      if (message < 0) begin
        report($sformatf("%s: unexpected message, %s (%032h)", stream_name(stream), describe_header(beat), beat));
        receive_length[stream] = message_length(beat) > 0 ? message_length(beat) : 1;
      end else begin
        receive_length[stream] = expect_length[stream][message];
        slot = expect_slot[stream][message];
        expect_first[stream][message] = at;
        for (int m = 0; m < message; m++)
          if (expect_state[stream][m] == PENDING && expect_kind[stream][m] == expect_kind[stream][message])
            report($sformatf("%s: %s came before an earlier message of its kind", stream_name(stream),
                             describe_header(beat)));

        // the head starts only while fewer than two subbands wait for eigenvectors
        if (stream == 0 && header_kind(beat) == KIND_GRAM) begin
          waiting = 0;
          for (int k = 0; k < slot; k++)
            if (!slot_void[k] && head_resolved[k] < 0)
              waiting++;
          if (waiting > head_most_waiting)
            head_most_waiting = waiting;
          head_gram_cycle[slot] = at;
          if (waiting >= 2)
            report($sformatf("head started subband %0d while %0d subbands waited for eigenvectors", slot, waiting));
        end
        if (stream == 1 && header_kind(beat) != KIND_GRAM && head_resolved[slot] < 0)
          head_resolved[slot] = at;
        if (header_kind(beat) == KIND_ABORT && abort_seen[slot] < 0)
          abort_seen[slot] = at;
      end
    end else if (receive_message[stream] >= 0) begin
      message = receive_message[stream];
      slot = expect_slot[stream][message];
      expected = expect_beat[stream][expect_start[stream][message] + receive_position[stream]];
      if (expected !== beat && beat === '0 && abort_seen[slot] >= 0 && at > abort_seen[slot]) begin
        if (padded_beats[stream] == 0 || padded_message[stream] != message)
          note($sformatf("%s: message of subband %0d filled with zero beats after its abort", stream_name(stream),
                         slot));
        padded_beats[stream]++;
        padded_message[stream] = message;
      end else if (expected !== beat) begin
        mismatch_reports++;
        if (mismatch_reports <= 8 || !message_mismatched[stream])
          report($sformatf("%s: beat %0d of %s: got %032h, expected %032h", stream_name(stream),
                           receive_position[stream],
                           describe_header(expect_beat[stream][expect_start[stream][message]]), beat, expected));
        else
          errors++;
        message_mismatched[stream] = 1'b1;
      end
    end

    receive_position[stream]++;
    if (receive_position[stream] >= receive_length[stream]) begin
      receive_active[stream] = 1'b0;
      if (receive_message[stream] >= 0) begin
        expect_state[stream][receive_message[stream]] = SEEN;
        expect_last[stream][receive_message[stream]] = at;
      end
    end
  endtask

  task automatic receive_drop(input int stream);
    int message;
    if (!drops_allowed)
      report($sformatf("%s went down", stream_name(stream)));
    if (receive_active[stream]) begin
      message = receive_message[stream];
      partial_drops[stream]++;
      note($sformatf("%s: partial message dropped as the link went down, %0d of %0d beats", stream_name(stream),
                     receive_position[stream], receive_length[stream]));
      if (message >= 0) begin
        if (!slot_void[expect_slot[stream][message]])
          report($sformatf("%s: a message of subband %0d was cut off, which was not aborted", stream_name(stream),
                           expect_slot[stream][message]));
        expect_state[stream][message] = DROPPED;
      end
      receive_active[stream] = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Precoder scoreboard

  task automatic accept_prec(input int n, input bit [127:0] beat, input longint at);
    int slot;
    bit [127:0] expected;
    while (prec_position[n] < prec_slots[n] && prec_beat[n] == 0 && slot_void[prec_order[n][prec_position[n]]])
      prec_position[n]++;
    if (prec_position[n] >= prec_slots[n]) begin
      report($sformatf("%s: unexpected precoder beat %032h", node_name[n], beat));
      return;
    end
    slot = prec_order[n][prec_position[n]];
    expected = prec_file[n][prec_start[n][run_first + slot] + prec_beat[n]];
    if (prec_beat[n] == 0)
      prec_mismatched[n] = 1'b0;
    if (beat !== expected && !(slot_void[slot] && beat === '0)) begin
      mismatch_reports++;
      if (mismatch_reports <= 8 || !prec_mismatched[n])
        report($sformatf("%s: precoder beat %0d of subband %0d (antenna %0d): got %032h, expected %032h",
                         node_name[n], prec_beat[n], slot, prec_beat[n] / 4, beat, expected));
      else
        errors++;
      prec_mismatched[n] = 1'b1;
    end
    if (prec_beat[n] == 0)
      prec_first[n][slot] = at;
    prec_beat[n]++;
    if (prec_beat[n] == SUBBAND_BEATS) begin
      prec_last[n][slot] = at;
      prec_beat[n] = 0;
      prec_position[n]++;
      if (slot_void[slot])
        note($sformatf("%s: precoder rows of subband %0d cut by its abort and filled", node_name[n], slot));
      else if (all_precoders_out(slot))
        note($sformatf("subband %0d (case %0d, L=%0d): precoder rows out at every node", slot, run_first + slot,
                       case_layers(0, run_first + slot)));
    end
  endtask

  function automatic bit all_precoders_out(input int slot);
    for (int n = 0; n < NODES; n++)
      if (prec_start[n][run_first + slot] >= 0 && prec_last[n][slot] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Bench step on every falling clock edge

  bit          checks_on = 1'b0;
  int          reset_low_cycles [NODES] = '{default: 0};
  bit          reset_reported [NODES] = '{default: 0};
  bit          unknown_reported [NODES] = '{default: 0};
  bit          open_end_reported = 1'b0;

  // bench peer on the head's upstream link, which takes no beat
  bit          head_peer = 1'b0;
  bit          head_peer_up = 1'b0;
  int          head_peer_owed = 0;
  int          head_peer_credits = 0;
  int          head_upstream_beats = 0;

  // ready drop watches, side 0 upstream and 1 downstream
  logic        peer_before [NODES][0:1];
  int          watch_age [NODES][0:1];
  int          watch_fall [NODES][0:1];
  int          watch_rise [NODES][0:1];
  bit          watch_same_reported [NODES][0:1];
  int          watches_passed [NODES] = '{default: 0};

  // progress watchdog and the precoder hold
  bit          watching = 1'b0;
  longint      last_progress = 0;
  longint      stall_limit = STALL_LIMIT;
  int          hold_node = -1;
  int          hold_state = 0;
  int          hold_left = 0;
  longint      hold_release = -1;

  event        bench_step;

  initial begin
    for (int n = 0; n < NODES; n++)
      for (int side = 0; side < 2; side++) begin
        peer_before[n][side] = 1'b0;
        watch_age[n][side] = -1;
      end
  end

  function automatic bit node_active(input int n);
    return checks_on && rst_n[n] && reset_low_cycles[n] == 0;
  endfunction

  function automatic string side_name(input int side);
    if (side == 0)
      return "upstream";
    return "downstream";
  endfunction

  // Watch the opposite ready after a peer falls
  task automatic step_ready_watch(input int n);
    logic peer [0:1];
    logic opposite;
    logic same;
    peer[0] = up_peer_ready[n];
    peer[1] = dn_peer_ready[n];
    for (int side = 0; side < 2; side++) begin
      if (node_active(n) && watch_age[n][side] < 0 && peer_before[n][side] === 1'b1 && peer[side] !== 1'b1 &&
          up_node_ready[n] === 1'b1 && dn_node_ready[n] === 1'b1) begin
        watch_age[n][side] = 0;
        watch_fall[n][side] = -1;
        watch_rise[n][side] = -1;
        watch_same_reported[n][side] = 1'b0;
        note($sformatf("%s: %s peer's ready fell", node_name[n], side_name(side)));
      end
      peer_before[n][side] = peer[side];
      if (watch_age[n][side] < 0)
        continue;

      watch_age[n][side]++;
      opposite = side == 0 ? dn_node_ready[n] : up_node_ready[n];
      same = side == 0 ? up_node_ready[n] : dn_node_ready[n];
      if (same !== 1'b1 && !watch_same_reported[n][side]) begin
        report($sformatf("%s: ready on the link of the fallen peer dropped too", node_name[n]));
        watch_same_reported[n][side] = 1'b1;
      end
      if (watch_fall[n][side] < 0 && opposite !== 1'b1)
        watch_fall[n][side] = watch_age[n][side];
      if (watch_fall[n][side] >= 0 && watch_rise[n][side] < 0 && opposite === 1'b1)
        watch_rise[n][side] = watch_age[n][side];
      if (watch_age[n][side] >= READY_WATCH_CYCLES) begin
        if (watch_fall[n][side] < 0 || watch_fall[n][side] > 8)
          report($sformatf("%s: opposite ready did not fall within 8 cycles of the peer's", node_name[n]));
        else if (watch_rise[n][side] < 0 || watch_rise[n][side] - watch_fall[n][side] < READY_DROP_CYCLES ||
                 watch_rise[n][side] - watch_fall[n][side] > READY_DROP_CYCLES + 4)
          report($sformatf("%s: opposite ready was low for %0d cycles, expected %0d", node_name[n],
                           watch_rise[n][side] - watch_fall[n][side], READY_DROP_CYCLES));
        else begin
          watches_passed[n]++;
          note($sformatf("%s: opposite ready fell after %0d cycles and stayed low for %0d", node_name[n],
                         watch_fall[n][side], watch_rise[n][side] - watch_fall[n][side]));
        end
        watch_age[n][side] = -1;
      end
    end
  endtask

  // Check the outputs around a core reset
  task automatic step_reset_checks(input int n);
    logic [7:0] controls;
    controls = {chan_in_ready[n], prec_out_valid[n], up_tx_valid[n], dn_tx_valid[n], up_rx_credit[n],
                dn_rx_credit[n], up_node_ready[n], dn_node_ready[n]};
    if (!rst_n[n])
      reset_low_cycles[n]++;
    else
      reset_low_cycles[n] = 0;
    if (checks_on && reset_low_cycles[n] >= RESET_LATENCY && !reset_reported[n] && controls !== 8'b0) begin
      report($sformatf("%s: during the core reset chan_in_ready, prec_out_valid, up_tx_valid, dn_tx_valid, %s",
                       node_name[n], $sformatf("up_rx_credit, dn_rx_credit and both node readies = %b", controls)));
      reset_reported[n] = 1'b1;
    end
    if (rst_n[n])
      reset_reported[n] = 1'b0;
    if (checks_on && rst_n[n] && !unknown_reported[n] && $isunknown(controls)) begin
      report($sformatf("%s: a control output is unknown out of reset", node_name[n]));
      unknown_reported[n] = 1'b1;
    end
  endtask

  // Hold the head's upstream link up with a bench peer, which returns the
  // 8 credits of its FIFO and one for every beat, and reports every beat
  // that the head sends upstream.
  task automatic step_head_peer();
    bit link_now;
    up_peer_ready[0] = 1'b1;
    up_tx_credit[0] = 1'b0;
    link_now = up_node_ready[0] === 1'b1;
    if (link_now && !head_peer_up) begin
      head_peer_owed = LINK_CREDITS;
      head_peer_credits = 0;
    end else if (!link_now) begin
      head_peer_owed = 0;
    end
    head_peer_up = link_now;
    if (!link_now)
      return;
    if (up_tx_valid[0] !== 1'b0) begin
      head_upstream_beats++;
      head_peer_owed++;
      if (head_upstream_beats <= 4)
        report($sformatf("head sent a beat upstream: %032h", up_tx_data[0]));
      else
        errors++;
    end
    if (up_rx_credit[0] !== 1'b0) begin
      head_peer_credits++;
      if (head_peer_credits > LINK_CREDITS)
        report("head returned more than 8 credits on its upstream link");
    end
    if (head_peer_owed > 0) begin
      up_tx_credit[0] = 1'b1;
      head_peer_owed--;
    end
  endtask

  always @(negedge clk) begin
    bit moved;
    bit [127:0] beat;
    longint at;
    int slot;
    bit dropped;

    cycle++;
    moved = 1'b0;

    // drive the row and precoder ports and follow the links
    relay_links();
    for (int n = 0; n < NODES; n++) begin
      feeders[n].step(cycle, chan_in_ready[n]);
      chan_in_valid[n] = feeders[n].valid;
      chan_in_data[n] = feeders[n].data;
      prec_out_ready[n] = sinks[n].step(cycle, prec_out_valid[n], prec_out_data[n], node_active(n));
      moved |= feeders[n].moved | sinks[n].moved;
    end
    for (int l = 0; l < LINKS; l++) begin
      links[l].step(cycle, dn_tx_data[l], dn_tx_valid[l], up_rx_credit[l + 1], up_tx_data[l + 1],
                    up_tx_valid[l + 1], dn_rx_credit[l], dn_node_ready[l], up_node_ready[l + 1]);
      moved |= links[l].moved;
    end

    if (cycle > cycle_limit) begin
      report($sformatf("watchdog: run passed %0d cycles", cycle_limit), 1'b1);
      finish_run();
    end

    // reset rules and ready drops
    if (!checks_on && reset_low_cycles[0] >= RESET_LATENCY) begin
      checks_on = 1'b1;
      for (int l = 0; l < LINKS; l++)
        links[l].check_enable = 1'b1;
      node[0].ahb.check_enable = 1'b1;
      node[1].ahb.check_enable = 1'b1;
      node[2].ahb.check_enable = 1'b1;
      node[3].ahb.check_enable = 1'b1;
    end
    for (int n = 0; n < NODES; n++) begin
      step_reset_checks(n);
      step_ready_watch(n);
    end
    if (head_peer)
      step_head_peer();
    if (checks_on && !open_end_reported &&
        ({head_peer ? 1'b0 : up_tx_valid[0], head_peer ? 1'b0 : up_rx_credit[0], dn_tx_valid[NODES - 1],
          dn_rx_credit[NODES - 1]} !== 4'b0)) begin
      report("the head's upstream link or the tail's downstream link is not idle");
      open_end_reported = 1'b1;
    end

    // logs of the sinks, the feeders and the links
    for (int n = 0; n < NODES; n++) begin
      while (sinks[n].take(beat, at))
        accept_prec(n, beat, at);
      while (feeders[n].take(slot, at))
        rows_done[n][slot] = at;
    end
    for (int l = 0; l < LINKS; l++)
      for (int direction = 0; direction < 2; direction++)
        while (links[l].take(direction, beat, at, dropped))
          if (dropped)
            receive_drop(2 * l + direction);
          else
            receive_beat(2 * l + direction, beat, at);

    // hold one node's precoder output from its first beat
    if (hold_node >= 0) begin
      if (hold_state == 0 && prec_out_valid[hold_node] === 1'b1) begin
        sinks[hold_node].hold = 1'b1;
        hold_left = HOLD_CYCLES;
        hold_state = 1;
        note($sformatf("%s: precoder output held for %0d cycles", node_name[hold_node], HOLD_CYCLES));
      end else if (hold_state == 1) begin
        hold_left--;
        if (hold_left == 0) begin
          sinks[hold_node].hold = 1'b0;
          hold_state = 2;
          hold_release = cycle;
          note($sformatf("%s: precoder output released", node_name[hold_node]));
        end
      end
    end

    // A chain that moves no beat for this long, with no port held by the
    // bench, has deadlocked.
    if (moved || hold_state == 1 || !watching) begin
      if (watching && cycle - last_progress > longest_quiet && hold_state != 1)
        longest_quiet = cycle - last_progress;
      last_progress = cycle;
    end else if (cycle - last_progress > stall_limit) begin
      report($sformatf("watchdog: no beat moved on any port for %0d cycles, %s", stall_limit, progress()), 1'b1);
      finish_run();
    end
    -> bench_step;
  end

  //--------------------------------------------------------------------------
  // Completion

  function automatic bit slots_complete(input int from, input int to);
    for (int n = 0; n < NODES; n++) begin
      if (!feeders[n].idle())
        return 1'b0;
      for (int k = from; k <= to; k++)
        if (!slot_void[k] && prec_start[n][run_first + k] >= 0 && prec_last[n][k] < 0)
          return 1'b0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (receive_active[stream])
        return 1'b0;
      for (int m = 0; m < expect_messages[stream]; m++)
        if (expect_slot[stream][m] >= from && expect_slot[stream][m] <= to && expect_state[stream][m] == PENDING)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string progress();
    string text;
    int seen;
    int pending;
    text = "";
    for (int n = 0; n < NODES; n++) begin
      seen = 0;
      for (int k = 0; k < run_slots; k++)
        if (prec_last[n][k] >= 0)
          seen++;
      text = {text, $sformatf("%s %0d/%0d precoders, ", node_name[n], seen, prec_slots[n])};
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      seen = 0;
      pending = 0;
      for (int m = 0; m < expect_messages[stream]; m++)
        if (expect_state[stream][m] == SEEN)
          seen++;
        else if (expect_state[stream][m] == PENDING)
          pending++;
      if (stream > 0)
        text = {text, ", "};
      text = {text, $sformatf("%s %0d seen %0d pending", stream_name(stream), seen, pending)};
    end
    for (int n = 0; n < NODES; n++)
      if (feeders[n].holding)
        text = {text, $sformatf(", %s %s", node_name[n], feeders[n].describe_offer(cycle))};
    return text;
  endfunction

  task automatic wait_slots(input int from, input int to, input longint timeout);
    longint deadline;
    deadline = cycle + timeout;
    watching = 1'b1;
    while (!slots_complete(from, to)) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("watchdog: subbands %0d to %0d did not finish, %s", from, to, progress()), 1'b1);
        finish_run();
      end
    end
    watching = 1'b0;
    repeat (QUIET_CYCLES)
      @(bench_step);
    for (int l = 0; l < LINKS; l++)
      if (!links[l].credits_home())
        report($sformatf("%s link: %0d and %0d credits held after subband %0d, expected all %0d", links[l].name,
                         links[l].credits[0], links[l].credits[1], to, LINK_CREDITS));
    note($sformatf("subbands %0d to %0d complete", from, to));
  endtask

  function automatic longint window_timeout(input int count);
    return longint'(count) * 6000 + 20000;
  endfunction

  //--------------------------------------------------------------------------
  // Bring-up and registers

  bit [31:0]   model_layers [NODES];

  task automatic wait_chain_up(input string what);
    longint deadline;
    bit up;
    deadline = cycle + 4000;
    do begin
      @(bench_step);
      up = 1'b1;
      for (int l = 0; l < LINKS; l++)
        up &= links[l].credits_home();
      for (int n = 0; n < NODES; n++)
        up &= (up_node_ready[n] === 1'b1) && (dn_node_ready[n] === 1'b1);
      if (cycle > deadline) begin
        report($sformatf("chain not up with its credits %s", what));
        finish_run();
      end
    end while (!up);
  endtask

  task automatic set_layers(input int n, input int layers);
    model_layers[n] = 32'(layers);
    reg_write(n, REG_LAYERS, model_layers[n]);
  endtask

  task automatic settle();
    repeat (CONFIG_SETTLE)
      @(bench_step);
  endtask

  task automatic power_up(input int layers);
    repeat (3)
      wait_hclk(1);
    for (int n = 0; n < NODES; n++)
      fabric_reset_release(n);
    repeat (10)
      @(bench_step);
    #(period_ns * 0.3);
    rst_n = '1;
    for (int n = 0; n < NODES; n++) begin
      reg_check(n, REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
      set_layers(n, layers);
      reg_write(n, REG_SIGMA2, case_sigma2);
      reg_write(n, REG_CTRL, {29'd0, 2'(node_role[n]), 1'b1});
    end
    wait_chain_up("after power-up");
    settle();
    note($sformatf("chain up at L=%0d", layers));
  endtask

  // Check STATUS at every node
  task automatic check_idle_status(input string when);
    bit [31:0] expected;
    wait_hclk(COPY_SETTLE_HCLK);
    for (int n = 0; n < NODES; n++) begin
      expected = 32'h1;
      expected[1] = (n > 0) || head_peer;
      expected[2] = (n < NODES - 1);
      reg_check(n, REG_STATUS, expected, 32'h1ff, {"STATUS ", when});
    end
  endtask

  // Check the registers of a node, skipping negative counts
  task automatic check_counts(input int n, input bit [31:0] error_expect, input bit [31:0] error_ignore,
                              input int done_expect, input int aborts_expect, input int total_expect);
    bit [31:0] error_value;
    bit [31:0] done_value;
    bit [31:0] aborts_value;
    reg_check(n, REG_CTRL, {29'd0, 2'(node_role[n]), 1'b1}, 32'h7, "CTRL");
    reg_check(n, REG_LAYERS, model_layers[n], 32'h1f, "LAYERS");
    reg_check(n, REG_SIGMA2, case_sigma2, 32'hffff_ffff, "SIGMA2");
    reg_read(n, REG_ERROR, error_value);
    reg_read(n, REG_DONE, done_value);
    reg_read(n, REG_ABORTS, aborts_value);
    note($sformatf("%s: ERROR 0x%01h, DONE %0d, ABORTS %0d", node_name[n], error_value[3:0], done_value,
                   aborts_value));
    if ((error_value & 32'hf & ~error_ignore) != (error_expect & ~error_ignore))
      report($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", node_name[n], error_value, error_expect));
    if (done_expect >= 0 && done_value != 32'(done_expect))
      report($sformatf("%s: DONE reads %0d, expected %0d", node_name[n], done_value, done_expect));
    if (aborts_expect >= 0 && aborts_value != 32'(aborts_expect))
      report($sformatf("%s: ABORTS reads %0d, expected %0d", node_name[n], aborts_value, aborts_expect));
    if (total_expect >= 0 && done_value + aborts_value != 32'(total_expect))
      report($sformatf("%s: DONE + ABORTS reads %0d, expected %0d subbands", node_name[n],
                       done_value + aborts_value, total_expect));
    if (error_value[3:0] != 0) begin
      reg_write(n, REG_ERROR, error_value & 32'hf);
      wait_hclk(COPY_SETTLE_HCLK);
      reg_check(n, REG_ERROR, 32'h0, 32'hf, "ERROR after clearing");
    end
  endtask

  task automatic print_timeline();
    string text;
    for (int k = 0; k < run_slots; k++) begin
      if (slot_skipped[k])
        continue;
      text = $sformatf("subband %2d: head Gram at %0d, eigenvectors or abort back at %0d", k, head_gram_cycle[k],
                       head_resolved[k]);
      if (slot_void[k])
        text = {text, ", aborted"};
      else if (!all_precoders_out(k) || prec_last[0][k] < 0)
        text = {text, ", no precoder rows"};
      else
        text = {text, $sformatf(", last precoder beat %0d/%0d/%0d/%0d", prec_last[0][k], prec_last[1][k],
                                prec_last[2][k], prec_last[3][k])};
      note(text);
    end
    note($sformatf("at most %0d earlier subbands waited for eigenvectors when the head started one",
                   head_most_waiting));
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // While the first middle node's output is held, the eigenvectors of
  // subband 1 and the Gram message of subband 2 both reach it. Once its
  // tiles are free it must serve the eigenvectors first, so its precoder
  // rows of subband 1 start before it passes on the Gram message.
  task automatic check_eigenvectors_first();
    longint eigen_in;
    longint gram_in;
    longint gram_out;
    eigen_in = message_cycle(3, KIND_EIGEN, 1, 1'b1);
    gram_in = message_cycle(0, KIND_GRAM, 2, 1'b1);
    gram_out = message_cycle(2, KIND_GRAM, 2, 1'b0);
    if (eigen_in < 0 || gram_in < 0 || gram_out < 0 || eigen_in > hold_release || gram_in > hold_release) begin
      report($sformatf("middle1 did not hold both messages when its output was released at %0d %s",
                       hold_release, $sformatf("(eigenvectors in at %0d, Gram in at %0d)", eigen_in, gram_in)));
    end else if (prec_first[1][1] < 0 || prec_first[1][1] > gram_out) begin
      report($sformatf("middle1 passed on the Gram message of subband 2 at %0d before its precoder rows of %s",
                       gram_out, $sformatf("subband 1 (first beat at %0d)", prec_first[1][1])));
    end else begin
      note($sformatf("middle1 served the eigenvectors of subband 1 (in at %0d) before the Gram message of %s",
                     eigen_in, $sformatf("subband 2 (in at %0d): precoder rows from %0d, Gram out at %0d",
                                         gram_in, prec_first[1][1], gram_out)));
    end
  endtask

  // Six subbands at L=8 offered at once to every node. The first middle
  // node's precoder output stalls half of the time and is held for 5,000
  // cycles from its first beat, so that Gram and eigenvector messages queue
  // behind its busy tiles.
  task automatic run_chain();
    cycle_limit = 80000;
    start_window(0, 6);
    for (int k = 0; k < 6; k++)
      require_layers(k, 8, 8, 8, 8);
    power_up(8);
    sinks[1].stall_percent = 50;
    hold_node = 1;
    feed(0, 5);
    wait_slots(0, 5, window_timeout(6) + longint'(HOLD_CYCLES));
    if (hold_state != 2)
      report("the precoder hold did not take place");
    check_eigenvectors_first();
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 6, 0, -1);
  endtask

  function automatic bit in_flight(input int stream, input int slot);
    return receive_active[stream] && receive_message[stream] >= 0 &&
           expect_slot[stream][receive_message[stream]] == slot;
  endfunction

  // Two subbands at L=2, then two at L=8, and the head is reset while the
  // Gram message of the second of these passes from the first middle node
  // to the second. While its core is in reset, the head is given the first
  // middle node's NEXT_SUBBAND, so that it numbers its next subband as the
  // others do. Two more subbands at L=8 must then complete exactly at every
  // node.
  task automatic run_chain_reset();
    longint deadline;
    bit [31:0] next_value;
    cycle_limit = 60000;
    start_window(20, 6);
    for (int k = 0; k < 2; k++)
      require_layers(k, 2, 2, 2, 2);
    for (int k = 2; k < 6; k++)
      require_layers(k, 8, 8, 8, 8);
    power_up(2);
    feed(0, 1);
    wait_slots(0, 1, window_timeout(2));
    for (int n = 0; n < NODES; n++)
      set_layers(n, 8);
    settle();

    // reset the head while the Gram message of subband 3 is under way on
    // both links behind the first middle node
    feed(2, 3);
    deadline = cycle + 3000;
    while (!(in_flight(2, 3) && receive_position[2] >= 4 && in_flight(4, 3))) begin
      @(bench_step);
      if (cycle > deadline) begin
        report("the Gram message of subband 3 was never under way on both links behind middle1", 1'b1);
        finish_run();
      end
    end
    drops_allowed = 1'b1;
    #(period_ns * 0.3);
    rst_n[0] = 1'b0;
    note("head core reset asserted");
    void_slots(2, 3);
    feeders[0].flush();
    repeat (RESET_LATENCY + CORE_RESET_CYCLES)
      @(bench_step);

    // realign the head's count while its core is in reset
    reg_read(1, REG_NEXT_SUBBAND, next_value);
    if (next_value != 32'd4)
      report($sformatf("middle1 NEXT_SUBBAND reads %0d, expected 4", next_value));
    reg_write(0, REG_NEXT_SUBBAND, next_value);
    note($sformatf("head NEXT_SUBBAND written with %0d, as read from middle1", next_value));
    @(posedge hclk);
    wait_hclk(1);
    rst_n[0] = 1'b1;
    note("head core reset released");
    wait_chain_up("after the head's reset");
    repeat (READY_WATCH_CYCLES)
      @(bench_step);
    drops_allowed = 1'b0;
    for (int n = 1; n < NODES; n++)
      if (watches_passed[n] != 1)
        report($sformatf("%s: %0d ready drops seen after the head's reset, expected 1", node_name[n],
                         watches_passed[n]));
    for (int stream = 2; stream < STREAMS; stream += 2)
      if (partial_drops[stream] == 0)
        report($sformatf("%s: no partial message was in flight at the reset", stream_name(stream)));
    wait_slots(2, 3, 2000);
    check_idle_status("after the abort");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd4, 32'h1f, "NEXT_SUBBAND after the realignment");

    // the next subbands run at every node, the head's numbered 4 and 5
    feed(4, 5);
    wait_slots(4, 5, window_timeout(2));
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd6, 32'h1f, "NEXT_SUBBAND after the run");
    check_counts(0, 32'h0, 32'h0, 2, 0, -1);
    for (int n = 1; n < NODES; n++)
      check_counts(n, ERROR_ABORT, 32'h0, 4, -1, 6);
  endtask

  // A change of L that reaches one node before a subband starts and the
  // others after it: first from 8 to 2 with the first middle node written
  // first, then from 2 to 1 with the second. Each mismatched subband must be
  // aborted at every node and free its slot, which eighteen subbands at L=1
  // then use again.
  task automatic run_chain_mismatch();
    cycle_limit = 120000;
    start_window(26, 22);
    require_layers(0, 8, 8, 8, 8);
    require_layers(1, 8, 2, 8, 8);
    require_layers(2, 2, 2, 2, 2);
    require_layers(3, 2, 2, 1, 2);
    for (int k = 4; k < 22; k++)
      require_layers(k, 1, 1, 1, 1);
    power_up(8);
    feed(0, 0);
    wait_slots(0, 0, window_timeout(1));

    // L=2 reaches the first middle node before subband 1
    set_layers(1, 2);
    settle();
    feed(1, 1);
    wait_slots(1, 1, window_timeout(1));
    check_idle_status("after the first mismatch");
    for (int n = 0; n < NODES; n++)
      if (n != 1)
        set_layers(n, 2);
    settle();
    feed(2, 2);
    wait_slots(2, 2, window_timeout(1));

    // L=1 reaches the second middle node before subband 3
    set_layers(2, 1);
    settle();
    feed(3, 3);
    wait_slots(3, 3, window_timeout(1));
    check_idle_status("after the second mismatch");
    for (int n = 0; n < NODES; n++)
      if (n != 2)
        set_layers(n, 1);
    settle();

    // eighteen subbands through the slots of the aborted ones
    feed(4, 21);
    wait_slots(4, 21, window_timeout(18));
    for (int n = 0; n < NODES; n++)
      for (int k = 19; k <= 21; k += 2)
        if (feeders[n].wait_cycles.exists(k))
          report($sformatf("%s: rows of subband %0d, in the slot of an aborted subband, waited %0d cycles",
                           node_name[n], k, feeders[n].wait_cycles[k]));
        else
          note($sformatf("%s: rows of subband %0d taken without a wait", node_name[n], k));
    print_timeline();
    check_idle_status("after the run");
    check_counts(0, ERROR_ABORT_MESSAGE, ERROR_ABORT, 20, -1, 22);
    check_counts(1, ERROR_MISMATCH | ERROR_ABORT_MESSAGE, ERROR_ABORT, 20, -1, 22);
    check_counts(2, ERROR_MISMATCH | ERROR_ABORT_MESSAGE, ERROR_ABORT, 20, -1, 22);
    check_counts(3, ERROR_ABORT_MESSAGE, ERROR_ABORT, 20, -1, 22);
  endtask

  //--------------------------------------------------------------------------
  // Helpers of the later runs

  longint      core_reset_fall = -1;
  longint      fabric_fall = -1;

  // Offer some row beats of one subband at one node
  task automatic feed_beats(input int n, input int slot, input int first, input int last);
    for (int i = first; i <= last; i++)
      feeders[n].send(chan_file[n][(run_first + slot) * SUBBAND_BEATS + i], slot, i == SUBBAND_BEATS - 1);
  endtask

  // Cycle of the header of a message, seen or still under way, or -1
  function automatic longint header_cycle(input int stream, input int kind, input int slot);
    for (int m = 0; m < expect_messages[stream]; m++)
      if (expect_kind[stream][m] == kind && expect_slot[stream][m] == slot && expect_first[stream][m] >= 0)
        return expect_first[stream][m];
    return -1;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_GRAM: return "Gram";
      KIND_EIGEN: return "eigenvector";
      default: return "abort";
    endcase
  endfunction

  // Wait for the header or the last beat of an expected message
  task automatic wait_message(input int stream, input int kind, input int slot, input bit last, output longint at);
    longint deadline;
    deadline = cycle + 30000;
    watching = 1'b1;
    at = last ? message_cycle(stream, kind, slot, 1'b1) : header_cycle(stream, kind, slot);
    while (at < 0) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("watchdog: the %s message of subband %0d never passed %s, %s", kind_name(kind), slot,
                         stream_name(stream), progress()), 1'b1);
        finish_run();
      end
      at = last ? message_cycle(stream, kind, slot, 1'b1) : header_cycle(stream, kind, slot);
    end
    watching = 1'b0;
  endtask

  // Wait until a node has taken some row beats of a subband
  task automatic wait_row_beats(input int n, input int slot, input int count);
    longint deadline;
    deadline = cycle + 4000;
    watching = 1'b1;
    while (!feeders[n].slot_beats_taken.exists(slot) || feeders[n].slot_beats_taken[slot] < count) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("watchdog: %s took fewer than %0d row beats of subband %0d, %s", node_name[n], count, slot,
                         progress()), 1'b1);
        finish_run();
      end
    end
    watching = 1'b0;
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(bench_step);
  endtask

  // Reset one node's core, which aborts the subbands in flight along the chain
  task automatic core_reset_assert(input int n);
    drops_allowed = 1'b1;
    for (int m = 0; m < NODES; m++)
      watches_passed[m] = 0;
    #(period_ns * 0.3);
    rst_n[n] = 1'b0;
    core_reset_fall = cycle;
    feeders[n].flush();
    note($sformatf("%s core reset asserted", node_name[n]));
  endtask

  // Realign the node from a neighbour's NEXT_SUBBAND, then release its core
  // and check that the ready drop passed once to every other node
  task automatic core_reset_release(input int n, input int neighbour, input int expected);
    bit [31:0] next_value;
    repeat (RESET_LATENCY + CORE_RESET_CYCLES)
      @(bench_step);
    reg_read(neighbour, REG_NEXT_SUBBAND, next_value);
    if (next_value != 32'(expected))
      report($sformatf("%s NEXT_SUBBAND reads %0d, expected %0d", node_name[neighbour], next_value, expected));
    reg_write(n, REG_NEXT_SUBBAND, next_value);
    note($sformatf("%s NEXT_SUBBAND written with %0d, as read from %s", node_name[n], next_value,
                   node_name[neighbour]));
    @(posedge hclk);
    wait_hclk(1);
    rst_n[n] = 1'b1;
    note($sformatf("%s core reset released, %0d cycles after it was asserted", node_name[n],
                   cycle - core_reset_fall));
    wait_chain_up($sformatf("after the reset of %s", node_name[n]));
    note($sformatf("chain up again, %0d cycles after the reset was asserted", cycle - core_reset_fall));
    repeat (READY_WATCH_CYCLES)
      @(bench_step);
    drops_allowed = 1'b0;
    for (int m = 0; m < NODES; m++)
      if (m != n && watches_passed[m] != 1)
        report($sformatf("%s: %0d ready drops seen after the reset of %s, expected 1", node_name[m],
                         watches_passed[m], node_name[n]));
  endtask

  // Hold the head's hresetn low for three hclk cycles, then write its
  // registers back after a gap
  task automatic fabric_reset_head(input int gap);
    node[0].ahb.assert_reset(0);
    fabric_fall = cycle;
    note("head hresetn asserted");
    wait_hclk(2);
    node[0].ahb.release_reset();
    note("head hresetn released");
    wait_hclk(gap);
    reg_write(0, REG_LAYERS, model_layers[0]);
    reg_write(0, REG_SIGMA2, case_sigma2);
    reg_write(0, REG_CTRL, {29'd0, 2'(ROLE_HEAD), 1'b1});
    note("head LAYERS, SIGMA2 and CTRL written back");
  endtask

  //--------------------------------------------------------------------------
  // Subbands that the chain passed by

  // Offer the rows of each subband at a node once the Gram message of that
  // subband has reached it, so that every message waits for its rows. A
  // message must not arrive before the rows of the subband ahead of it.
  task automatic feed_after_gram(input int n, input int from, input int to);
    for (int k = from; k <= to; k++) begin
      while (header_cycle(2 * (n - 1), KIND_GRAM, k) < 0)
        @(bench_step);
      if (feeders[n].last_slot_taken < k - 1)
        report($sformatf("%s: the Gram message of subband %0d arrived before any row of subband %0d was taken",
                         node_name[n], k, k - 1));
      feed_beats(n, k, 0, SUBBAND_BEATS - 1);
    end
  endtask

  // Offer the rows of each subband at a node once another node holds all
  // of its rows, so that no Gram message of the subband can pass the node
  // before that.
  task automatic feed_after_rows(input int n, input int other, input int from, input int to);
    for (int k = from; k <= to; k++) begin
      while (rows_done[other][k] < 0)
        @(bench_step);
      feed_beats(n, k, 0, SUBBAND_BEATS - 1);
    end
  endtask

  task automatic check_no_abort(input int slot);
    if (abort_seen[slot] >= 0)
      report($sformatf("an abort message of subband %0d was seen at cycle %0d", slot, abort_seen[slot]));
  endtask

  // Subbands 0 and 1 through the whole chain, at the one L of the window
  task automatic start_passed_window();
    int layers;
    cycle_limit = 100000;
    start_window(48, 24);
    layers = case_layers(0, run_first);
    for (int k = 0; k < 24; k++)
      require_layers(k, layers, layers, layers, layers);
    power_up(layers);
    feed(0, 1);
    wait_slots(0, 1, window_timeout(2));
  endtask

  // Subbands 3 to 23 at every node. Normally the upstream neighbour of the
  // node under test gets the rows of a subband only once that node holds
  // them all, so that its Gram message comes late. With early set, the node
  // under test gets them only once the Gram message has arrived.
  task automatic feed_rest(input int test_node, input bit early);
    for (int k = 3; k <= 23; k++)
      slot_fed[k] = 1'b1;
    for (int n = 0; n < NODES; n++)
      if (n != (early ? test_node : test_node - 1))
        feed_beats_range(n, 3, 23);
    if (early) begin
      fork
        feed_after_gram(test_node, 3, 23);
      join_none
      note($sformatf("rows of subbands 3 to 23 offered, at %s each after its Gram message", node_name[test_node]));
    end else begin
      fork
        feed_after_rows(test_node - 1, test_node, 3, 23);
      join_none
      note($sformatf("rows of subbands 3 to 23 offered, at %s each after %s holds them", node_name[test_node - 1],
                     node_name[test_node]));
    end
  endtask

  // Subbands 3 to 23, then STATUS, NEXT_SUBBAND and the counts. The node
  // whose core was reset counts from its reset, the others have DONE 23 and
  // ABORTS 1.
  task automatic finish_passed_window(input int reset_node, input bit early, input int test_node);
    feed_rest(test_node, early);
    wait_slots(3, 23, window_timeout(21));
    check_no_abort(2);
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd6, 32'h1f, "NEXT_SUBBAND after the run");
    for (int n = 0; n < NODES; n++)
      if (n == reset_node)
        check_counts(n, 32'h0, 32'h0, 21, 0, 21);
      else
        check_counts(n, ERROR_ABORT, 32'h0, 23, 1, 24);
  endtask

  task automatic feed_beats_range(input int n, input int from, input int to);
    for (int k = from; k <= to; k++)
      feed_beats(n, k, 0, SUBBAND_BEATS - 1);
  endtask

  // The rows of subband 2 are arriving at the node under test when its
  // upstream neighbour's core is reset. Every node upstream of it has
  // already passed subband 2 on, and its Gram message waits in the FIFO of
  // the node under test, which the fall empties. The neighbour is realigned
  // from the node under test, which reads 3, so subband 2 gets no message
  // there again. With early set, the rows of each later subband are offered
  // there only after its Gram message has arrived.
  task automatic run_upstream_reset(input int test_node, input bit early);
    int upstream;
    longint at;
    upstream = test_node - 1;
    start_passed_window();

    // subband 2 at every other node
    slot_fed[2] = 1'b1;
    for (int n = 0; n < NODES; n++)
      if (n != test_node)
        feed_beats(n, 2, 0, SUBBAND_BEATS - 1);
    wait_message(2 * upstream, KIND_GRAM, 2, 1'b1, at);
    for (int n = test_node + 1; n < NODES; n++)
      wait_rows_done(n, 2);
    note($sformatf("%s: Gram message of subband 2 in its FIFO since cycle %0d, before any row of 2",
                   node_name[test_node], at));

    // ten row beats, a pause of 12 cycles and the upstream reset
    feed_beats(test_node, 2, 0, 9);
    wait_row_beats(test_node, 2, 10);
    repeat (12)
      @(bench_step);
    core_reset_assert(upstream);
    void_slots(2, 2);
    wait_cycle(core_reset_fall + 40);
    feed_beats(test_node, 2, 10, SUBBAND_BEATS - 1);
    note($sformatf("%s: rows of subband 2 resumed", node_name[test_node]));

    // The status copy is up to 32 hclk cycles old, so NEXT_SUBBAND is read
    // only after that time has passed since the first row beat of 2.
    wait_hclk(COPY_SETTLE_HCLK);
    core_reset_release(upstream, test_node, 3);
    wait_rows_done(test_node, 2);
    finish_passed_window(upstream, early, test_node);
  endtask

  // The rows of subband 1 are in at the tail and none of 2 when middle2's
  // core is reset. The head and middle1 have passed subband 2 on, and its
  // Gram message waits in middle2's FIFO. middle2 is realigned from
  // middle1, which reads 3, and the tail's rows of 2 follow the fall.
  task automatic run_chain_drop_before_rows();
    longint at;
    start_passed_window();

    // subband 2 at the head and middle1
    slot_fed[2] = 1'b1;
    feed_beats(0, 2, 0, SUBBAND_BEATS - 1);
    feed_beats(1, 2, 0, SUBBAND_BEATS - 1);
    wait_message(2, KIND_GRAM, 2, 1'b1, at);
    note($sformatf("middle2: Gram message of subband 2 in its FIFO since cycle %0d", at));
    wait_hclk(COPY_SETTLE_HCLK);

    // reset middle2, then the tail's rows of subband 2
    core_reset_assert(2);
    void_slots(2, 2);
    wait_cycle(core_reset_fall + longint'(RESET_LATENCY) + 4);
    feed_beats(3, 2, 0, SUBBAND_BEATS - 1);
    note("tail: rows of subband 2 offered after the fall");
    core_reset_release(2, 1, 3);
    wait_rows_done(3, 2);
    finish_passed_window(2, 1'b0, 3);
  endtask

  // middle1 takes another L for subband 2 and drops the head's Gram
  // message. Its abort reaches middle2 before any row of 2, which middle2
  // passes on to the tail. middle2's rows of 2 follow 300 cycles later.
  task automatic run_chain_abort_before_rows();
    longint at;
    longint passed;
    int layers;
    int dropping;
    cycle_limit = 100000;
    start_window(72, 24);
    layers = case_layers(0, run_first);
    dropping = case_layers(1, run_first + 2);
    if (dropping == layers)
      report("the case gives middle1 the same L in subband 2 as in the others");
    for (int k = 0; k < 24; k++)
      require_layers(k, layers, k == 2 ? dropping : layers, layers, layers);
    power_up(layers);
    feed(0, 1);
    wait_slots(0, 1, window_timeout(2));
    set_layers(1, dropping);
    settle();

    // subband 2 at middle1 and the tail, then at the head
    slot_fed[2] = 1'b1;
    feed_beats(1, 2, 0, SUBBAND_BEATS - 1);
    feed_beats(3, 2, 0, SUBBAND_BEATS - 1);
    wait_rows_done(1, 2);
    wait_rows_done(3, 2);
    feed_beats(0, 2, 0, SUBBAND_BEATS - 1);
    wait_message(2, KIND_ABORT, 2, 1'b1, at);
    if (feeders[2].slot_beats_taken.exists(2))
      report("middle2 took rows of subband 2 before its abort");
    wait_message(4, KIND_ABORT, 2, 1'b1, passed);
    note($sformatf("middle2: abort of subband 2 in at %0d with no rows of 2, passed on at %0d", at, passed));
    set_layers(1, layers);
    settle();

    // middle2's rows of 2 after 300 cycles, then the rest
    wait_cycle(at + 300);
    feed_beats(2, 2, 0, SUBBAND_BEATS - 1);
    note("middle2: rows of subband 2 offered");
    feed_rest(2, 1'b0);
    wait_slots(2, 23, window_timeout(22));
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd6, 32'h1f, "NEXT_SUBBAND after the run");
    check_counts(0, ERROR_ABORT_MESSAGE, 32'h0, 23, 1, 24);
    check_counts(1, ERROR_MISMATCH, 32'h0, 23, 1, 24);
    check_counts(2, ERROR_ABORT_MESSAGE, 32'h0, 23, 1, 24);
    check_counts(3, ERROR_ABORT_MESSAGE, 32'h0, 23, 1, 24);
  endtask

  task automatic wait_rows_done(input int n, input int slot);
    longint deadline;
    deadline = cycle + 4000;
    watching = 1'b1;
    while (rows_done[n][slot] < 0) begin
      @(bench_step);
      if (cycle > deadline) begin
        report($sformatf("watchdog: %s did not take the rows of subband %0d, %s", node_name[n], slot, progress()),
               1'b1);
        finish_run();
      end
    end
    watching = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Fabric resets at the head

  // The head's hresetn falls two cycles after the first beat of the
  // eigenvector message of subband 0 reaches its dn_rx, at L=14.
  task automatic run_chain_fabric_reset_return();
    longint at;
    cycle_limit = 70000;
    stall_limit = 14000;
    head_peer = 1'b1;
    start_window(105, 2);
    for (int k = 0; k < 2; k++)
      require_layers(k, 14, 14, 14, 14);
    power_up(14);
    feed(0, 1);
    wait_message(1, KIND_EIGEN, 0, 1'b0, at);
    wait_cycle(at + 2);
    fabric_reset_head(0);
    note($sformatf("head hresetn fell %0d cycles after the eigenvector header", fabric_fall - at));
    wait_slots(0, 1, window_timeout(2) + 30000);
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 2, 0, -1);
  endtask

  // The head's hresetn falls a set number of cycles before the last dn_tx
  // beat of its forward job, and the eigenvectors of the subband before
  // arrive about 28 cycles after the fall. A lone subband first gives the
  // length of the head's forward job from its last row beat and the time
  // from its last Gram beat to the eigenvector header, which set the
  // head's last row beat of each later pair.
  task automatic run_chain_fabric_reset_forward();
    int offsets [4] = '{24, 28, 34, 38};
    longint forward;
    longint round_trip;
    longint gram_end;
    longint header;
    longint target_end;
    longint last_row;
    longint last_dn;
    longint eigen_in;
    int lone;
    int next;
    cycle_limit = 100000;
    start_window(96, 9);
    for (int k = 0; k < 9; k++)
      require_layers(k, 6, 6, 6, 6);
    power_up(6);

    // time a lone subband
    slot_fed[0] = 1'b1;
    for (int n = 1; n < NODES; n++)
      feed_beats(n, 0, 0, SUBBAND_BEATS - 1);
    for (int n = 1; n < NODES; n++)
      wait_rows_done(n, 0);
    feed_beats(0, 0, 0, SUBBAND_BEATS - 2);
    wait_row_beats(0, 0, SUBBAND_BEATS - 1);
    repeat (8)
      @(bench_step);
    feed_beats(0, 0, SUBBAND_BEATS - 1, SUBBAND_BEATS - 1);
    wait_rows_done(0, 0);
    wait_message(0, KIND_GRAM, 0, 1'b1, gram_end);
    forward = gram_end - rows_done[0][0];
    wait_message(1, KIND_EIGEN, 0, 1'b0, header);
    round_trip = header - gram_end;
    wait_slots(0, 0, window_timeout(1));
    note($sformatf("head forward job %0d cycles from its last row beat, eigenvectors %0d cycles after its last %s",
                   forward, round_trip, "Gram beat"));

    for (int i = 0; i < 4; i++) begin
      lone = 2 * i + 1;
      next = lone + 1;
      slot_fed[lone] = 1'b1;
      slot_fed[next] = 1'b1;
      for (int n = 1; n < NODES; n++)
        feed_beats_range(n, lone, next);
      for (int n = 1; n < NODES; n++)
        wait_rows_done(n, lone);
      feed_beats(0, lone, 0, SUBBAND_BEATS - 1);
      feed_beats(0, next, 0, SUBBAND_BEATS - 2);
      wait_message(0, KIND_GRAM, lone, 1'b1, gram_end);

      // place the head's last row beat of the next subband
      header = gram_end + round_trip;
      target_end = header - 28 + offsets[i];
      last_row = target_end - forward;
      if (last_row <= cycle + 1) begin
        report($sformatf("the last row beat of subband %0d would fall at cycle %0d, already past", next, last_row));
        finish_run();
      end
      wait_cycle(last_row - 1);
      feed_beats(0, next, SUBBAND_BEATS - 1, SUBBAND_BEATS - 1);
      wait_cycle(target_end - offsets[i] - 2);
      fabric_reset_head(12);
      wait_slots(lone, next, window_timeout(2));

      // the timing that the pair was to reach
      last_dn = message_cycle(0, KIND_GRAM, next, 1'b1);
      eigen_in = message_cycle(1, KIND_EIGEN, lone, 1'b0);
      note($sformatf("subbands %0d and %0d: hresetn fell %0d cycles before the last dn_tx beat and %0d %s", lone,
                     next, last_dn - fabric_fall, eigen_in - fabric_fall, "before the eigenvector header"));
      if (last_dn - fabric_fall < 22 || last_dn - fabric_fall > 40 || eigen_in - fabric_fall < 22 ||
          eigen_in - fabric_fall > 35)
        report($sformatf("subband %0d: the fabric reset missed its place (%0d and %0d cycles)", next,
                         last_dn - fabric_fall, eigen_in - fabric_fall));
    end
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 9, 0, -1);
  endtask

  //--------------------------------------------------------------------------
  // Buffers filled past the wrap

  // Subbands 0 to 2 through the chain at L = 1
  task automatic start_fill_window(input int count);
    cycle_limit = 60000;
    start_window(30, count);
    for (int k = 0; k < count; k++)
      require_layers(k, 1, 1, 1, 1);
    power_up(1);
    feed(0, 2);
    wait_slots(0, 2, window_timeout(3));
  endtask

  // Fill the buffer of the node under test with the rows of subbands from
  // to to before its upstream neighbour gets any of them, so that its first
  // Gram message finds every other slot complete. The other nodes get their
  // rows at once.
  task automatic fill_ahead(input int test_node, input int from, input int to);
    bit [31:0] status;
    int upstream;
    upstream = test_node - 1;
    for (int k = from; k <= to; k++)
      slot_fed[k] = 1'b1;
    for (int n = 0; n < NODES; n++)
      if (n != upstream)
        feed_beats_range(n, from, to);
    note($sformatf("rows of subbands %0d to %0d offered at every node but %s", from, to, node_name[upstream]));
    wait_rows_done(test_node, to);
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(test_node, REG_STATUS, status);
    note($sformatf("%s: rows of subbands %0d to %0d (numbers %0d to 17 and 0 to %0d) in, STATUS.held %0d",
                   node_name[test_node], from, to, from, to % BUFFER_SUBBANDS, status[8:4]));
    if (int'(status[8:4]) != to - from + 1)
      report($sformatf("%s: STATUS.held reads %0d with the rows of %0d subbands in, expected %0d",
                       node_name[test_node], status[8:4], to - from + 1, to - from + 1));
    feed_beats_range(upstream, from, to);
    note($sformatf("%s: rows of subbands %0d to %0d offered", node_name[upstream], from, to));
  endtask

  // The node under test holds the rows of every later subband when the Gram
  // message of the first arrives, so it must pass no subband by. ABORTS is
  // read once its copy has caught up with the 100 cycles after the header.
  task automatic check_first_gram(input int test_node, input int slot);
    longint at;
    bit [31:0] aborts;
    bit [31:0] status;
    bit [31:0] error;
    wait_message(2 * (test_node - 1), KIND_GRAM, slot, 1'b0, at);
    wait_cycle(at + 100);
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(test_node, REG_ABORTS, aborts);
    reg_read(test_node, REG_STATUS, status);
    reg_read(test_node, REG_ERROR, error);
    note($sformatf("%s: Gram message of subband %0d in at %0d, then ABORTS %0d, STATUS.held %0d, ERROR 0x%01h",
                   node_name[test_node], slot, at, aborts, status[8:4], error[3:0]));
    if (aborts != 0)
      report($sformatf("%s: ABORTS reads %0d after the Gram message of subband %0d, expected 0 %s",
                       node_name[test_node], aborts, slot, "(slots of later subbands freed as passed by)"));
  endtask

  task automatic check_window_aborts();
    for (int k = 0; k < run_slots; k++)
      if (!slot_skipped[k])
        check_no_abort(k);
  endtask

  // The core of the node under test is reset after subbands 0 to 2 and
  // realigned from its upstream neighbour, which reads 3. Its rows of
  // subbands 3 to 19, numbered 3 to 17, 0 and 1, are all in before the
  // Gram message of 3 reaches it, and every one of them must be served.
  task automatic run_realign_fill(input int test_node);
    start_fill_window(20);
    wait_hclk(COPY_SETTLE_HCLK);
    core_reset_assert(test_node);
    core_reset_release(test_node, test_node - 1, 3);
    fill_ahead(test_node, 3, 19);
    check_first_gram(test_node, 3);
    wait_slots(3, 19, window_timeout(17));
    check_window_aborts();
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd2, 32'h1f, "NEXT_SUBBAND after the run");
    for (int n = 0; n < NODES; n++)
      if (n == test_node)
        check_counts(n, 32'h0, 32'h0, 17, 0, 17);
      else
        check_counts(n, ERROR_ABORT, 32'h0, 20, 0, 20);
  endtask

  // After subbands 0 to 2 every node is renumbered to 8 with no rows
  // arriving, so slots 3 to 7 of the window are skipped. The node under
  // test holds the rows of subbands 8 to 24, numbered 8 to 17 and 0 to 6,
  // before the Gram message of 8 reaches it, and every one must be served.
  task automatic run_renumber_fill(input int test_node);
    start_fill_window(25);
    for (int k = 3; k <= 7; k++)
      slot_skipped[k] = 1'b1;
    void_slots(3, 7);
    for (int n = 0; n < NODES; n++)
      reg_write(n, REG_NEXT_SUBBAND, 32'd8);
    wait_hclk(COPY_SETTLE_HCLK);
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd8, 32'h1f, "NEXT_SUBBAND after the renumbering");
    note("chain renumbered: NEXT_SUBBAND 8 at every node, subbands 3 to 7 skipped");
    fill_ahead(test_node, 8, 24);
    check_first_gram(test_node, 8);
    wait_slots(8, 24, window_timeout(17));
    check_window_aborts();
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd7, 32'h1f, "NEXT_SUBBAND after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 20, 0, 20);
  endtask

  //--------------------------------------------------------------------------
  // Renumberings while subbands wait

  // Read ABORTS, STATUS and ERROR of the node under test once their copies
  // have caught up with the 100 cycles after a Gram header
  task automatic check_aborts_after_gram(input int test_node, input int slot, input int number,
                                         input int expected, input string freed);
    longint at;
    bit [31:0] aborts;
    bit [31:0] status;
    bit [31:0] error;
    wait_message(2 * (test_node - 1), KIND_GRAM, slot, 1'b0, at);
    wait_cycle(at + 100);
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(test_node, REG_ABORTS, aborts);
    reg_read(test_node, REG_STATUS, status);
    reg_read(test_node, REG_ERROR, error);
    note($sformatf("%s: Gram message of subband %0d in at %0d, then ABORTS %0d, STATUS.held %0d, ERROR 0x%01h",
                   node_name[test_node], number, at, aborts, status[8:4], error[3:0]));
    if (aborts != 32'(expected))
      report($sformatf("%s: ABORTS reads %0d after the Gram message of subband %0d, expected %0d (%s)",
                       node_name[test_node], aborts, number, expected, freed));
  endtask

  // Offer the rows of a slot at a node once the Gram message of another
  // slot has reached it
  task automatic feed_after_header(input int n, input int slot, input int feed_slot);
    while (header_cycle(2 * (n - 1), KIND_GRAM, slot) < 0)
      @(bench_step);
    feed_beats(n, feed_slot, 0, SUBBAND_BEATS - 1);
    note($sformatf("%s: rows of subband %0d offered after the Gram message of %0d arrived", node_name[n],
                   feed_slot, slot));
  endtask

  task automatic wait_beats_taken(input int n, input int slot, input int count);
    while (!feeders[n].slot_beats_taken.exists(slot) || feeders[n].slot_beats_taken[slot] < count)
      @(bench_step);
  endtask

  // Subbands 0 and 1 at L = 1, then subband 2 at L = 2 with middle1's
  // precoder output held from its first beat. middle1 stages the Gram
  // message of 3 behind that return job and drops the one of 4, which
  // has L = 1 there only, so its abort of 4 reaches the node under test
  // ahead of any Gram message of 3 to 5, whose rows it holds. Every node
  // is then renumbered to 4, and the new 4 (window slot 22) takes slot 4
  // at the node under test before the Gram message of 3 arrives. The
  // Gram message of 5 must not pass the new 4 by.
  task automatic run_abort_renumber(input int test_node);
    longint at;
    longint abort_in;
    longint deadline;
    bit [31:0] aborts;
    bit [31:0] status;
    bit [31:0] error;
    int stream;
    int first_other;
    int second_other;
    stream = 2 * (test_node - 1);
    cycle_limit = 60000;
    start_window(70, 23);
    for (int k = 0; k < 2; k++)
      require_layers(k, 1, 1, 1, 1);
    for (int k = 2; k < 6; k++)
      if (k != 4)
        require_layers(k, 2, 2, 2, 2);
    require_layers(4, 2, 1, 2, 2);
    require_layers(22, 2, 2, 2, 2);
    for (int k = 6; k <= 21; k++)
      slot_skipped[k] = 1'b1;
    void_slots(6, 21);
    power_up(1);
    feed(0, 1);
    wait_slots(0, 1, window_timeout(2));
    for (int n = 0; n < NODES; n++)
      set_layers(n, 2);
    settle();

    // hold middle1's precoder rows of subband 2
    hold_node = 1;
    feed(2, 2);
    deadline = cycle + window_timeout(1);
    while (hold_state == 0) begin
      @(bench_step);
      if (cycle > deadline) begin
        report("middle1 formed no precoder rows of subband 2", 1'b1);
        finish_run();
      end
    end

    // rows of 3 to 5 at every node but the head
    for (int k = 3; k <= 5; k++)
      slot_fed[k] = 1'b1;
    for (int n = 1; n < NODES; n++)
      feed_beats_range(n, 3, 5);
    for (int n = 1; n < NODES; n++)
      wait_rows_done(n, 5);

    // the head's Gram message of 3 goes into middle1's staging, then L = 1
    // at middle1 turns the one of 4 into a mismatch
    feed_beats(0, 3, 0, SUBBAND_BEATS - 1);
    wait_message(0, KIND_GRAM, 3, 1'b1, at);
    wait_cycle(at + 50);
    set_layers(1, 1);
    settle();
    feed_beats(0, 4, 0, SUBBAND_BEATS - 1);
    wait_message(stream, KIND_ABORT, 4, 1'b1, abort_in);
    if (header_cycle(stream, KIND_GRAM, 3) >= 0)
      report($sformatf("%s: the Gram message of subband 3 came before the abort of 4", node_name[test_node]));
    set_layers(1, 2);
    settle();
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(test_node, REG_ABORTS, aborts);
    reg_read(test_node, REG_STATUS, status);
    reg_read(test_node, REG_ERROR, error);
    note($sformatf("%s: abort message of subband 4 in at %0d, then ABORTS %0d, STATUS.held %0d, ERROR 0x%01h",
                   node_name[test_node], abort_in, aborts, status[8:4], error[3:0]));
    if (aborts != 1 || status[8:4] != 2 || error[3:0] != ERROR_ABORT_MESSAGE)
      report($sformatf("%s: after the abort of subband 4 ABORTS, STATUS.held and ERROR should read 1, 2 and 0x4",
                       node_name[test_node]));

    // the head's rows of 5, then NEXT_SUBBAND 4 at every node
    feed_beats(0, 5, 0, SUBBAND_BEATS - 1);
    wait_rows_done(0, 5);
    for (int n = 0; n < NODES; n++)
      reg_write(n, REG_NEXT_SUBBAND, 32'd4);
    wait_hclk(COPY_SETTLE_HCLK);
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd4, 32'h1f, "NEXT_SUBBAND after the renumbering");
    note("chain renumbered: NEXT_SUBBAND 4 at every node, subbands 6 to 21 skipped");

    // The new 4 goes in at once at the node under test and the head. The
    // other nodes get it once the Gram message of 5 has reached them, so
    // that no other node can pass it by.
    slot_fed[22] = 1'b1;
    feed_beats(test_node, 22, 0, SUBBAND_BEATS - 1);
    feed_beats(0, 22, 0, SUBBAND_BEATS - 1);
    first_other = 1;
    second_other = test_node == 2 ? 3 : 2;
    fork
      feed_after_header(first_other, 5, 22);
      feed_after_header(second_other, 5, 22);
    join_none
    wait_rows_done(test_node, 22);
    if (hold_state != 1)
      report("middle1's precoder output was released before the rows of the new 4 were in");
    note($sformatf("%s: rows of the new subband 4 (slot 22) in at %0d, with middle1's output held",
                   node_name[test_node], rows_done[test_node][22]));

    check_aborts_after_gram(test_node, 5, 5, 1, "the new 4 freed as passed by");
    wait_slots(2, 22, window_timeout(5) + longint'(HOLD_CYCLES));
    for (int k = 0; k < run_slots; k++)
      if (!slot_skipped[k] && k != 4)
        check_no_abort(k);
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd5, 32'h1f, "NEXT_SUBBAND after the run");
    check_counts(0, ERROR_ABORT_MESSAGE, 32'h0, 6, 1, 7);
    check_counts(1, ERROR_MISMATCH, 32'h0, 6, 1, 7);
    check_counts(2, ERROR_ABORT_MESSAGE, 32'h0, 6, 1, 7);
    check_counts(3, ERROR_ABORT_MESSAGE, 32'h0, 6, 1, 7);
  endtask

  // Offer the rows of subbands 3 to 5 at a node, then of 10 and 11 numbered
  // from 10, then of 7 and 8 (window slots 25 and 26) numbered from 7.
  // Each NEXT_SUBBAND write goes in while the last beat of the subband
  // before is held back, so that it applies at that boundary and no Gram
  // message of a renumbered subband meets the old number. With after_gram
  // set, the rows of 7 and 8 wait until the Gram message of 10 has reached
  // the node, so that the node cannot pass them by. With head_late set, the
  // head gets the rows of 7 and 8 only once it has sent the Gram message of
  // 11, because a head that walks its subbands by number would start 7
  // before 10 and hide the fault of the node under test.
  task automatic feed_renumbering(input int n, input bit after_gram, input bit head_late);
    feed_beats_range(n, 3, 4);
    feed_beats(n, 5, 0, SUBBAND_BEATS - 2);
    wait_beats_taken(n, 5, SUBBAND_BEATS - 1);
    reg_write(n, REG_NEXT_SUBBAND, 32'd10);
    repeat (CONFIG_SETTLE)
      @(bench_step);
    feed_beats(n, 5, SUBBAND_BEATS - 1, SUBBAND_BEATS - 1);
    feed_beats(n, 10, 0, SUBBAND_BEATS - 1);
    if (n == 0 && head_late) begin
      feed_beats(n, 11, 0, SUBBAND_BEATS - 1);
      while (header_cycle(0, KIND_GRAM, 11) < 0)
        @(bench_step);
    end else begin
      feed_beats(n, 11, 0, SUBBAND_BEATS - 2);
      wait_beats_taken(n, 11, SUBBAND_BEATS - 1);
      if (after_gram)
        while (header_cycle(2 * (n - 1), KIND_GRAM, 10) < 0)
          @(bench_step);
    end
    reg_write(n, REG_NEXT_SUBBAND, 32'd7);
    repeat (CONFIG_SETTLE)
      @(bench_step);
    if (n != 0 || !head_late)
      feed_beats(n, 11, SUBBAND_BEATS - 1, SUBBAND_BEATS - 1);
    feed_beats_range(n, 25, 26);
    note($sformatf("%s: renumbered to 10 after subband 5 and to 7 after 11, rows of 7 and 8 offered",
                   node_name[n]));
  endtask

  // After subbands 0 to 2 at L = 1 the node under test takes the rows of
  // 3 to 5, 10, 11, 7 and 8, renumbered twice, before its upstream
  // neighbour gets any of them. The Gram messages then come in that order,
  // and the one of 10 must not pass 7 and 8 by, whose numbers lie between
  // 5 and 10.
  task automatic run_renumber_waiting(input int test_node);
    bit [31:0] status;
    int other;
    other = test_node == 2 ? 3 : 1;
    start_fill_window(27);
    for (int k = 6; k <= 24; k++)
      if (k != 10 && k != 11) begin
        slot_skipped[k] = 1'b1;
        void_slots(k, k);
      end
    for (int k = 3; k <= 26; k++)
      if (!slot_skipped[k])
        slot_fed[k] = 1'b1;
    fork
      feed_renumbering(test_node, 1'b0, 1'b1);
      feed_renumbering(0, 1'b0, 1'b1);
      feed_renumbering(other, 1'b1, 1'b1);
    join_none
    wait_rows_done(test_node, 26);
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(test_node, REG_STATUS, status);
    note($sformatf("%s: rows of 3 to 5, 10, 11, 7 and 8 in, STATUS.held %0d", node_name[test_node], status[8:4]));
    if (status[8:4] != 7)
      report($sformatf("%s: STATUS.held reads %0d with the rows of 7 subbands in", node_name[test_node],
                       status[8:4]));
    fork
      feed_renumbering(test_node - 1, 1'b1, 1'b1);
    join_none
    check_aborts_after_gram(test_node, 10, 10, 0, "7 and 8 freed as passed by");
    wait_slots(3, 26, window_timeout(7));
    check_window_aborts();
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd9, 32'h1f, "NEXT_SUBBAND after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 10, 0, 10);
  endtask

  // Subbands 0 and 1 at L = 1, then 2 with the head's precoder output held
  // from its first beat, so that its tiles stay busy. Every node then takes
  // the rows of 3 to 5, 10, 11, 7 and 8, renumbered twice, the head before
  // it can start any of them. The head must send their Gram messages in
  // the order in which those rows came in, and every node must serve all
  // seven.
  task automatic run_renumber_waiting_head();
    longint deadline;
    bit [31:0] status;
    cycle_limit = 60000;
    start_window(30, 27);
    for (int k = 0; k < 27; k++)
      require_layers(k, 1, 1, 1, 1);
    for (int k = 6; k <= 24; k++)
      if (k != 10 && k != 11) begin
        slot_skipped[k] = 1'b1;
        void_slots(k, k);
      end
    power_up(1);
    feed(0, 1);
    wait_slots(0, 1, window_timeout(2));

    // hold the head's precoder rows of subband 2
    hold_node = 0;
    feed(2, 2);
    deadline = cycle + window_timeout(1);
    while (hold_state == 0) begin
      @(bench_step);
      if (cycle > deadline) begin
        report("the head formed no precoder rows of subband 2", 1'b1);
        finish_run();
      end
    end

    // rows of 3 to 5, 10, 11, 7 and 8 at every node
    for (int k = 3; k <= 26; k++)
      if (!slot_skipped[k])
        slot_fed[k] = 1'b1;
    fork
      feed_renumbering(0, 1'b0, 1'b0);
      feed_renumbering(1, 1'b0, 1'b0);
      feed_renumbering(2, 1'b0, 1'b0);
      feed_renumbering(3, 1'b0, 1'b0);
    join_none
    wait_rows_done(0, 26);
    wait_hclk(COPY_SETTLE_HCLK);
    reg_read(0, REG_STATUS, status);
    if (hold_state == 1)
      note($sformatf("head: rows of 3 to 5, 10, 11, 7 and 8 in, STATUS.held %0d, precoder output held",
                     status[8:4]));
    if (hold_state != 1 || header_cycle(0, KIND_GRAM, 3) >= 0)
      report("the head could start subband 3 before its rows of 7 and 8 were in");
    if (status[8:4] != 8)
      report($sformatf("head: STATUS.held reads %0d with subband 2 and the rows of 7 subbands in, expected 8",
                       status[8:4]));

    wait_slots(2, 26, window_timeout(8) + longint'(HOLD_CYCLES));
    check_window_aborts();
    print_timeline();
    check_idle_status("after the run");
    for (int n = 0; n < NODES; n++)
      reg_check(n, REG_NEXT_SUBBAND, 32'd9, 32'h1f, "NEXT_SUBBAND after the run");
    for (int n = 0; n < NODES; n++)
      check_counts(n, 32'h0, 32'h0, 10, 0, 10);
  endtask

  // Start each later run from a block of its own, so that the simulator
  // compiles every run as a separate function and not one huge one.
  bit          later_start = 1'b0;
  bit          later_done = 1'b0;

  initial begin : drop_arriving
    wait (later_start);
    if (test_name == "chain_drop_arriving") begin
      run_upstream_reset(2, 1'b0);
      later_done = 1'b1;
    end
  end

  initial begin : drop_before_rows
    wait (later_start);
    if (test_name == "chain_drop_before_rows") begin
      run_chain_drop_before_rows();
      later_done = 1'b1;
    end
  end

  initial begin : abort_before_rows
    wait (later_start);
    if (test_name == "chain_abort_before_rows") begin
      run_chain_abort_before_rows();
      later_done = 1'b1;
    end
  end

  initial begin : drop_early_gram
    wait (later_start);
    if (test_name == "chain_drop_early_gram") begin
      run_upstream_reset(3, 1'b1);
      later_done = 1'b1;
    end
  end

  initial begin : fabric_reset_return
    wait (later_start);
    if (test_name == "chain_fabric_reset_return") begin
      run_chain_fabric_reset_return();
      later_done = 1'b1;
    end
  end

  initial begin : fabric_reset_forward
    wait (later_start);
    if (test_name == "chain_fabric_reset_forward") begin
      run_chain_fabric_reset_forward();
      later_done = 1'b1;
    end
  end

  initial begin : realign_fill_middle
    wait (later_start);
    if (test_name == "chain_realign_fill_middle") begin
      run_realign_fill(2);
      later_done = 1'b1;
    end
  end

  initial begin : realign_fill_tail
    wait (later_start);
    if (test_name == "chain_realign_fill_tail") begin
      run_realign_fill(3);
      later_done = 1'b1;
    end
  end

  initial begin : renumber_fill_middle
    wait (later_start);
    if (test_name == "chain_renumber_fill_middle") begin
      run_renumber_fill(2);
      later_done = 1'b1;
    end
  end

  initial begin : renumber_fill_tail
    wait (later_start);
    if (test_name == "chain_renumber_fill_tail") begin
      run_renumber_fill(3);
      later_done = 1'b1;
    end
  end

  initial begin : abort_renumber_middle
    wait (later_start);
    if (test_name == "chain_abort_renumber_middle") begin
      run_abort_renumber(2);
      later_done = 1'b1;
    end
  end

  initial begin : abort_renumber_tail
    wait (later_start);
    if (test_name == "chain_abort_renumber_tail") begin
      run_abort_renumber(3);
      later_done = 1'b1;
    end
  end

  initial begin : renumber_waiting_middle
    wait (later_start);
    if (test_name == "chain_renumber_waiting_middle") begin
      run_renumber_waiting(2);
      later_done = 1'b1;
    end
  end

  initial begin : renumber_waiting_tail
    wait (later_start);
    if (test_name == "chain_renumber_waiting_tail") begin
      run_renumber_waiting(3);
      later_done = 1'b1;
    end
  end

  initial begin : renumber_waiting_head
    wait (later_start);
    if (test_name == "chain_renumber_waiting_head") begin
      run_renumber_waiting_head();
      later_done = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chain";
    trace = $test$plusargs("trace");

    // The first three runs play the 48 subbands of the case chain, the
    // others later subbands of chain_long, whose first 48 are the same.
    if (test_name == "chain" || test_name == "chain_reset" || test_name == "chain_mismatch")
      case_folder = "tests/cases/chain/";
    else
      case_folder = "tests/cases/chain_long/";
    #0;
    $display("[0] test %s on %s, core clock %0.5f ns", test_name, case_folder, period_ns);
    load_case();
    case (test_name)
      "chain": run_chain();
      "chain_reset": run_chain_reset();
      "chain_mismatch": run_chain_mismatch();
      "chain_drop_arriving", "chain_drop_before_rows", "chain_abort_before_rows", "chain_drop_early_gram",
      "chain_fabric_reset_return", "chain_fabric_reset_forward", "chain_realign_fill_middle",
      "chain_realign_fill_tail", "chain_renumber_fill_middle", "chain_renumber_fill_tail",
      "chain_abort_renumber_middle", "chain_abort_renumber_tail", "chain_renumber_waiting_middle",
      "chain_renumber_waiting_tail", "chain_renumber_waiting_head": begin
        later_start = 1'b1;
        wait (later_done);
      end
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
