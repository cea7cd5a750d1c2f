module gaillardia_rtr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gaillardia_rtr_code_pkg::*;
  import gaillardia_rtr_model_pkg::*;

  typedef logic [127:0] flit_queue_t [$];

  // CLOCKS, RESETS AND TEST PINS
  real period_ns;
  logic clk_noc;
  logic clk_safe;
  logic rst_noc_n;
  logic rst_safe_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic safe_fatal;
  logic safe_error;

  // LINKS, INDEXED BY PORT NUMBER
  logic [NUM_PORTS-1:0] rx_valid;
  logic [NUM_PORTS-1:0][VB-1:0] rx_vc;
  logic [NUM_PORTS-1:0][127:0] rx_flit;
  logic [NUM_PORTS-1:0] rx_crd_valid;
  logic [NUM_PORTS-1:0][VB-1:0] rx_crd_vc;
  logic [NUM_PORTS-1:0] tx_valid;
  logic [NUM_PORTS-1:0][VB-1:0] tx_vc;
  logic [NUM_PORTS-1:0][127:0] tx_flit;
  logic [NUM_PORTS-1:0] tx_crd_valid;
  logic [NUM_PORTS-1:0][VB-1:0] tx_crd_vc;

  gaillardia_rtr dut (
    .clk_noc        (clk_noc),
    .rst_noc_n      (rst_noc_n),
    .clk_safe       (clk_safe),
    .rst_safe_n     (rst_safe_n),
    .safe_fatal     (safe_fatal),
    .safe_error     (safe_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .l_rx_valid     (rx_valid[PORT_L]),
    .l_rx_vc        (rx_vc[PORT_L]),
    .l_rx_flit      (rx_flit[PORT_L]),
    .l_rx_crd_valid (rx_crd_valid[PORT_L]),
    .l_rx_crd_vc    (rx_crd_vc[PORT_L]),
    .l_tx_valid     (tx_valid[PORT_L]),
    .l_tx_vc        (tx_vc[PORT_L]),
    .l_tx_flit      (tx_flit[PORT_L]),
    .l_tx_crd_valid (tx_crd_valid[PORT_L]),
    .l_tx_crd_vc    (tx_crd_vc[PORT_L]),
    .n_rx_valid     (rx_valid[PORT_N]),
    .n_rx_vc        (rx_vc[PORT_N]),
    .n_rx_flit      (rx_flit[PORT_N]),
    .n_rx_crd_valid (rx_crd_valid[PORT_N]),
    .n_rx_crd_vc    (rx_crd_vc[PORT_N]),
    .n_tx_valid     (tx_valid[PORT_N]),
    .n_tx_vc        (tx_vc[PORT_N]),
    .n_tx_flit      (tx_flit[PORT_N]),
    .n_tx_crd_valid (tx_crd_valid[PORT_N]),
    .n_tx_crd_vc    (tx_crd_vc[PORT_N]),
    .e_rx_valid     (rx_valid[PORT_E]),
    .e_rx_vc        (rx_vc[PORT_E]),
    .e_rx_flit      (rx_flit[PORT_E]),
    .e_rx_crd_valid (rx_crd_valid[PORT_E]),
    .e_rx_crd_vc    (rx_crd_vc[PORT_E]),
    .e_tx_valid     (tx_valid[PORT_E]),
    .e_tx_vc        (tx_vc[PORT_E]),
    .e_tx_flit      (tx_flit[PORT_E]),
    .e_tx_crd_valid (tx_crd_valid[PORT_E]),
    .e_tx_crd_vc    (tx_crd_vc[PORT_E]),
    .s_rx_valid     (rx_valid[PORT_S]),
    .s_rx_vc        (rx_vc[PORT_S]),
    .s_rx_flit      (rx_flit[PORT_S]),
    .s_rx_crd_valid (rx_crd_valid[PORT_S]),
    .s_rx_crd_vc    (rx_crd_vc[PORT_S]),
    .s_tx_valid     (tx_valid[PORT_S]),
    .s_tx_vc        (tx_vc[PORT_S]),
    .s_tx_flit      (tx_flit[PORT_S]),
    .s_tx_crd_valid (tx_crd_valid[PORT_S]),
    .s_tx_crd_vc    (tx_crd_vc[PORT_S]),
    .w_rx_valid     (rx_valid[PORT_W]),
    .w_rx_vc        (rx_vc[PORT_W]),
    .w_rx_flit      (rx_flit[PORT_W]),
    .w_rx_crd_valid (rx_crd_valid[PORT_W]),
    .w_rx_crd_vc    (rx_crd_vc[PORT_W]),
    .w_tx_valid     (tx_valid[PORT_W]),
    .w_tx_vc        (tx_vc[PORT_W]),
    .w_tx_flit      (tx_flit[PORT_W]),
    .w_tx_crd_valid (tx_crd_valid[PORT_W]),
    .w_tx_crd_vc    (tx_crd_vc[PORT_W])
  );

  gaillardia_rtr_tb_sender u_sender (
    .clk       (clk_noc),
    .crd_valid (rx_crd_valid),
    .crd_vc    (rx_crd_vc),
    .valid     (rx_valid),
    .vc        (rx_vc),
    .flit      (rx_flit)
  );

  gaillardia_rtr_tb_sink u_sink (
    .clk       (clk_noc),
    .valid     (tx_valid),
    .vc        (tx_vc),
    .flit      (tx_flit),
    .crd_valid (tx_crd_valid),
    .crd_vc    (tx_crd_vc)
  );

  // BENCH STATE
  router_model model;
  string test;
  int seed;
  int edge_index;
  int node_x;
  int node_y;
  int serial;
  int next_tag;
  int watchdog_cycles;

  bit monitor_on;
  bit noc_in_reset;
  int noc_assert_edge;
  int noc_release_edge;
  int tx_total [NUM_PORTS];
  int first_credit_edge [NUM_PORTS][NUM_VCS];
  int first_rx_edge [NUM_PORTS][NUM_VCS];
  int last_rx_edge [NUM_PORTS];
  int window_begin;
  int window_length;
  int window_count [NUM_PORTS];

  bit safe_on;
  realtime safe_skip_until;
  realtime scan_rise_time;
  bit safe_error_seen;
  int safe_error_rises;
  int safe_error_cycles;            // clk_safe edges that found safe_error high

  int feed_mode [NUM_PORTS];        // 0 off, 1 fixed output, 2 random output
  int feed_out [NUM_PORTS];
  int feed_class [NUM_PORTS];       // -1 random, -2 the VC number
  int feed_next_vc [NUM_PORTS];
  int feed_depth;
  int feed_error_percent;
  int feed_max_length;
  int feed_vc_count;
  bit feed_any_turn;                // random outputs include the turns that XY routing never makes

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk_noc = 1'b0;
    forever #(period_ns / 2.0) clk_noc = ~clk_noc;
  end

  // clk_safe has no phase relation to clk_noc
  initial begin
    clk_safe = 1'b0;
    #3.377;
    forever #5.0 clk_safe = ~clk_safe;
  end

  // LINK MONITOR
  always @(posedge clk_noc) begin
    bit quiet;
    bit rx_ignored;
    bit reset_model;

    edge_index++;
    model.edge_index = edge_index;

    reset_model = 0;
    if (!rst_noc_n) begin
      if (!noc_in_reset) begin
        noc_in_reset = 1;
        noc_assert_edge = edge_index;
        reset_model = 1;
      end
    end else if (noc_in_reset) begin
      noc_in_reset = 0;
      noc_release_edge = edge_index;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++) begin
          first_credit_edge[p][v] = -1;
          first_rx_edge[p][v] = -1;
        end
    end

    // The synchroniser releases two edges after the pin, and the first credit may follow in the third cycle
    quiet = noc_in_reset ? edge_index >= noc_assert_edge + 1 : edge_index <= noc_release_edge + 3;
    rx_ignored = noc_in_reset || edge_index <= noc_release_edge + 1;

    if (monitor_on && edge_index >= 3) begin
      if (quiet) begin
        for (int p = 0; p < NUM_PORTS; p++)
          if (tx_valid[p] || rx_crd_valid[p])
            model.fail($sformatf("%s port drives tx_valid %b rx_crd_valid %b in reset or before its first credit may leave",
                                 port_name(p), tx_valid[p], rx_crd_valid[p]));
      end else begin
        if (!rx_ignored)
          for (int p = 0; p < NUM_PORTS; p++)
            if (rx_valid[p]) begin
              model.receive(p, int'(rx_vc[p]), rx_flit[p]);
              last_rx_edge[p] = edge_index;
              if (first_rx_edge[p][rx_vc[p]] < 0)
                first_rx_edge[p][rx_vc[p]] = edge_index;
            end
        for (int p = 0; p < NUM_PORTS; p++)
          if (tx_valid[p]) begin
            model.deliver(p, int'(tx_vc[p]), tx_flit[p]);
            tx_total[p]++;
            if (edge_index > window_begin && edge_index <= window_begin + window_length)
              window_count[p]++;
          end
        for (int p = 0; p < NUM_PORTS; p++)
          if (rx_crd_valid[p]) begin
            model.credit(p, int'(rx_crd_vc[p]));
            if (first_credit_edge[p][rx_crd_vc[p]] < 0)
              first_credit_edge[p][rx_crd_vc[p]] = edge_index;
          end
      end
    end

    // Outputs sampled at the assertion edge still belong to the traffic before the reset
    if (reset_model)
      model.reset_all();

    if (edge_index > watchdog_cycles) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // SAFETY OUTPUT MONITOR
  always @(posedge clk_safe) begin
    realtime now;
    now = $realtime;
    if (safe_on) begin
      if (!rst_safe_n) begin
        if (safe_fatal || safe_error)
          model.fail($sformatf("safe_fatal %b safe_error %b while rst_safe_n is low", safe_fatal, safe_error));
      end else if (now >= safe_skip_until) begin
        if (scan_en) begin
          if (now >= scan_rise_time + 31.0 && (safe_fatal || safe_error))
            model.fail($sformatf("safe_fatal %b safe_error %b three clk_safe cycles after scan_en rose",
                                 safe_fatal, safe_error));
        end else begin
          if (model.summary_known && now - model.summary_time >= summary_settle(model.summary)
              && safe_error != model.summary)
            model.fail($sformatf("safe_error is %b, error summary has been %b since %0.3f ns",
                                 safe_error, model.summary, model.summary_time));
          if (model.fatal_known && now - model.fatal_time >= 40.0 && safe_fatal != model.fatal)
            model.fail($sformatf("safe_fatal is %b, fatal fault has been %b since %0.3f ns",
                                 safe_fatal, model.fatal, model.fatal_time));
        end
      end
    end
  end

  // The error level behind safe_error stays up for 16 clk_noc cycles after the summary falls
  function automatic realtime summary_settle(bit level);
    return level ? 40.0 : 40.0 + 16 * period_ns;
  endfunction

  always @(posedge safe_error) begin
    safe_error_seen = 1;
    safe_error_rises++;
  end

  always @(posedge clk_safe)
    if (safe_error === 1'b1)
      safe_error_cycles++;

  // TRAFFIC FEEDERS
  always @(posedge clk_noc) begin
    for (int p = 0; p < NUM_PORTS; p++)
      if (feed_mode[p] != 0 && u_sender.queued(p) < feed_depth)
        feed_packet(p);
  end

  // COMMON STEPS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk_noc);
  endtask

  function automatic void finish_run();
    int errors;
    errors = model.errors + u_sink.errors;
    $display("FIGURE cycles %0d", edge_index);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic int data_vcs(int port);
    return port == PORT_L ? NUM_VCS - 1 : NUM_VCS;
  endfunction

  // VC MAPS
  // Every class keeps a VC other than CONFIG_VC, so that it can still reach output L
  function automatic logic [31:0] vc_map_of(logic [NUM_VCS-1:0] class0, logic [NUM_VCS-1:0] class1,
                                            logic [NUM_VCS-1:0] class2, logic [NUM_VCS-1:0] class3);
    return {8'(class3), 8'(class2), 8'(class1), 8'(class0)};
  endfunction

  function automatic logic [NUM_VCS-1:0] vc_bit(int vc);
    return NUM_VCS'(1) << vc;
  endfunction

  function automatic logic [31:0] every_vc_map();
    return vc_map_of(ALL_VCS, ALL_VCS, ALL_VCS, ALL_VCS);
  endfunction

  function automatic void feeders_off();
    for (int p = 0; p < NUM_PORTS; p++)
      feed_mode[p] = 0;
  endfunction

  task automatic start_up();
    rst_noc_n = 1'b1;
    rst_safe_n = 1'b1;
    #0.2;
    rst_noc_n = 1'b0;
    rst_safe_n = 1'b0;
    u_sender.in_reset = 1;
    safe_on = 1;
    #24.6;
    rst_safe_n = 1'b1;
    safe_skip_until = $realtime + 51.0;
    @(posedge clk_noc);
    #(period_ns * 0.43);
    release_noc_reset();
  endtask

  function automatic void release_noc_reset();
    rst_noc_n = 1'b1;
    u_sender.junk = 0;
    u_sender.in_reset = 0;
    u_sink.junk = 0;
    u_sink.restart(u_sink.edge_count + 3);
  endfunction

  // rst_noc_n alone, asserted and released away from the clock edges
  task automatic noc_reset(int cycles, bit junk);
    @(posedge clk_noc);
    #(period_ns * 0.31);
    rst_noc_n = 1'b0;
    feeders_off();
    u_sender.flush();
    u_sender.in_reset = 1;
    u_sender.junk = junk;
    u_sink.stop();
    u_sink.junk = junk;
    repeat (cycles) @(posedge clk_noc);
    #(period_ns * 0.47);
    release_noc_reset();
  endtask

  // CONFIGURATION ACCESS
  function automatic int cfg_request(bit write, logic [7:0] address, logic [31:0] value,
                                     bit overridden = 0, logic [31:0] mask = 0, logic [31:0] expected = 0);
    request_t entry;
    int tag;
    tag = next_tag;
    next_tag++;
    entry.overridden = overridden;
    entry.mask = mask;
    entry.value = expected;
    entry.done = 0;
    entry.data = 0;
    entry.rx_edge = -1;
    entry.tx_edge = -1;
    model.request[tag] = entry;

    // A read must ignore its data field
    if (!write)
      value = $urandom;
    u_sender.push(PORT_L, CONFIG_VC, make_flit(config_data0(write, address, 33'(tag)), config_data1(value, 22'(tag))));
    return tag;
  endfunction

  task automatic cfg_wait(int tag, output logic [31:0] data);
    int waited;
    waited = 0;
    data = 0;
    while (waited < 3000) begin
      if (!model.request.exists(tag))
        break;
      if (model.request[tag].done)
        break;
      tick();
      waited++;
    end
    if (!model.request.exists(tag) || !model.request[tag].done) begin
      model.fail($sformatf("no response to configuration request %0d", tag));
      return;
    end
    data = model.request[tag].data;
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    cfg_wait(cfg_request(1, address, value), data);
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] data);
    cfg_wait(cfg_request(0, address, 0), data);
  endtask

  // A read whose value the model cannot know: returned unchecked
  task automatic cfg_capture(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data,
                             output int tx_edge);
    int tag;
    tag = cfg_request(write, address, value, 1, 32'd0, 32'd0);
    cfg_wait(tag, data);
    tx_edge = model.request.exists(tag) ? model.request[tag].tx_edge : -1;
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    int tags [$];
    for (int address = 0; address < 7; address++)
      tags.push_back(cfg_request(0, 8'(address), 0));
    for (int address = 16; address < 36; address++)
      tags.push_back(cfg_request(0, 8'(address), 0));
    foreach (tags[i])
      cfg_wait(tags[i], data);
  endtask

  task automatic bring_up(int x, int y, logic [31:0] map, logic [7:0] limit, bit wait_credits);
    logic [31:0] data;
    int tag;
    int waited;
    node_x = x;
    node_y = y;
    void'(cfg_request(1, 8'h01, {25'd0, 3'(y), 1'b0, 3'(x)}));
    void'(cfg_request(1, 8'h02, map));
    void'(cfg_request(1, 8'h03, {24'd0, limit}));
    tag = cfg_request(1, 8'h00, 32'd1);
    cfg_wait(tag, data);
    if (!wait_credits)
      return;
    waited = 0;
    while (!credits_full() && waited < 400) begin
      tick();
      waited++;
    end
    if (!credits_full())
      model.fail("data credits incomplete 400 cycles after the run bit was set");
  endtask

  function automatic bit credits_full();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < data_vcs(p); v++)
        if (u_sender.credit[p][v] != SLOTS)
          return 0;
    return 1;
  endfunction

  // PACKETS
  function automatic void dest_for(int out_port, output int dest_x, output int dest_y);
    dest_x = node_x;
    dest_y = node_y;
    case (out_port)
      PORT_E: begin
        dest_x = $urandom_range(7, node_x + 1);
        dest_y = $urandom_range(7, 0);
      end
      PORT_W: begin
        dest_x = $urandom_range(node_x - 1, 0);
        dest_y = $urandom_range(7, 0);
      end
      PORT_N: dest_y = $urandom_range(7, node_y + 1);
      PORT_S: dest_y = $urandom_range(node_y - 1, 0);
      default: ;
    endcase
  endfunction

  function automatic flit_queue_t packet(int out_port, int traffic_class, int length);
    flit_queue_t flits;
    int dest_x;
    int dest_y;
    dest_for(out_port, dest_x, dest_y);
    for (int i = 0; i < length; i++) begin
      logic [1:0] flit_type;
      logic [55:0] data0;
      logic [55:0] data1;
      flit_type = length == 1 ? TYPE_SINGLE : i == 0 ? TYPE_HEAD : i == length - 1 ? TYPE_TAIL : TYPE_BODY;
      serial++;
      if (i == 0)
        data0 = head_data(flit_type, out_port, dest_x, dest_y, traffic_class, 1'b0, {16'(serial), 26'($urandom)});
      else
        data0 = plain_data(flit_type, {16'(serial), 6'($urandom), $urandom});
      data1 = plain_data(flit_type, {16'(serial), 6'($urandom), $urandom});
      flits.push_back(make_flit(data0, data1));
    end
    return flits;
  endfunction

  function automatic void send(int port, int vc, flit_queue_t flits);
    foreach (flits[i])
      u_sender.push(port, vc, flits[i]);
  endfunction

  function automatic logic [127:0] flip(logic [127:0] flit, int bit_index);
    return flit ^ (128'd1 << bit_index);
  endfunction

  // Rewrites the head's port field and re-encodes word 0, as an upstream router would
  function automatic logic [127:0] with_port(logic [127:0] flit, int port);
    logic [55:0] data0;
    data0 = flit[55:0];
    data0[4:2] = 3'(port);
    return {flit[127:64], encode(data0)};
  endfunction

  // Sets word 0 bits 12:11, which a body flit carries as payload, and re-encodes word 0
  function automatic logic [127:0] with_class_bits(logic [127:0] flit, int traffic_class);
    logic [55:0] data0;
    data0 = flit[55:0];
    data0[12:11] = 2'(traffic_class);
    return {flit[127:64], encode(data0)};
  endfunction

  // Single head toward a given destination, for the lookahead cases
  function automatic logic [127:0] head_to(int out_port, int dest_x, int dest_y, int traffic_class);
    serial++;
    return make_flit(head_data(TYPE_SINGLE, out_port, dest_x, dest_y, traffic_class, 1'b0,
                               {16'(serial), 26'($urandom)}),
                     plain_data(TYPE_SINGLE, {16'(serial), 6'($urandom), $urandom}));
  endfunction

  // Destination one hop past the next router, or a random one, for a head leaving on out_port
  function automatic void edge_dest(int out_port, bit random_place, output int dest_x, output int dest_y);
    dest_x = random_place ? $urandom_range(7) : node_x;
    dest_y = random_place ? $urandom_range(7) : node_y;
    if (random_place)
      return;
    case (out_port)
      PORT_E: begin
        dest_x = (node_x + 1) % 8;
        dest_y = $urandom_range(7);
      end
      PORT_W: begin
        dest_x = (node_x + 7) % 8;
        dest_y = $urandom_range(7);
      end
      PORT_N: dest_y = (node_y + 1) % 8;
      PORT_S: dest_y = (node_y + 7) % 8;
      default: ;
    endcase
  endfunction

  function automatic logic [127:0] special_word(logic [127:0] flit, int word);
    if (word == 0)
      return {flit[127:64], mark_special(flit[63:0])};
    return {mark_special(flit[127:64]), flit[63:0]};
  endfunction

  // One random error, never in both words
  function automatic logic [127:0] random_error(logic [127:0] flit);
    int choice;
    int word;
    int first;
    int second;
    choice = $urandom_range(99);
    word = $urandom_range(1);
    if (choice < 70)
      return flip(flit, $urandom_range(127));
    if (choice < 90) begin
      first = $urandom_range(63);
      second = (first + 1 + $urandom_range(62)) % 64;
      return flip(flip(flit, 64 * word + first), 64 * word + second);
    end
    return special_word(flit, 1);
  endfunction

  function automatic int legal_output(int port);
    case (port)
      PORT_L: return 1 + $urandom_range(3);
      PORT_N: return $urandom_range(1) == 1 ? PORT_S : PORT_L;
      PORT_S: return $urandom_range(1) == 1 ? PORT_N : PORT_L;
      PORT_E: begin
        int choices [4] = '{PORT_W, PORT_N, PORT_S, PORT_L};
        return choices[$urandom_range(3)];
      end
      default: begin
        int choices [4] = '{PORT_E, PORT_N, PORT_S, PORT_L};
        return choices[$urandom_range(3)];
      end
    endcase
  endfunction

  function automatic void feed_packet(int port);
    flit_queue_t flits;
    int vc;
    int out_port;
    int traffic_class;
    vc = feed_next_vc[port];
    feed_next_vc[port] = (vc + 1) % (data_vcs(port) < feed_vc_count ? data_vcs(port) : feed_vc_count);
    if (feed_mode[port] == 1)
      out_port = feed_out[port];
    else
      out_port = feed_any_turn ? $urandom_range(NUM_PORTS - 1) : legal_output(port);
    traffic_class = feed_class[port] == -2 ? vc : feed_class[port] == -1 ? $urandom_range(3) : feed_class[port];
    flits = packet(out_port, traffic_class, $urandom_range(feed_max_length, 1));
    if (feed_error_percent > 0)
      foreach (flits[i])
        if ($urandom_range(99) < feed_error_percent)
          flits[i] = random_error(flits[i]);
    send(port, vc, flits);
  endfunction

  function automatic void set_permutation();
    feed_out[PORT_L] = PORT_N;
    feed_out[PORT_N] = PORT_S;
    feed_out[PORT_E] = PORT_W;
    feed_out[PORT_S] = PORT_L;
    feed_out[PORT_W] = PORT_E;
  endfunction

  // DRAINING AND END CHECKS
  function automatic bit traffic_busy();
    for (int p = 0; p < NUM_PORTS; p++)
      if (u_sender.queued(p) != 0 || u_sink.outstanding(p) != 0)
        return 1;
    return !model.idle();
  endfunction

  task automatic drain(string what);
    int waited;
    waited = 0;
    feeders_off();
    for (int p = 0; p < NUM_PORTS; p++)
      u_sink.hold[p] = 0;
    while (traffic_busy() && waited < 3000) begin
      tick();
      waited++;
    end
    if (traffic_busy())
      model.fail($sformatf("%s: traffic still in flight after 3000 cycles", what));
    tick(40);
    check_drained(what);
    check_lockstep_quiet(what);
  endtask

  // Without an injection the copies must never differ, so a fault in one copy shows here
  task automatic check_lockstep_quiet(string what);
    logic [31:0] data;
    int tx_edge;
    if (!model.mismatch_known || model.fatal_seen)
      return;
    cfg_capture(0, 8'h06, 0, data, tx_edge);
    if (data != 0)
      model.fail($sformatf("%s: MISMATCH reads %08h with no injection since it was cleared", what, data));
  endtask

  function automatic void check_drained(string what);
    string phase;
    phase = model.phase;
    model.phase = what;
    model.check_drained(model.run);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VCS; v++) begin
        bit expected;
        expected = (p == PORT_L && v == CONFIG_VC) || model.run;
        if (expected && u_sender.credit[p][v] != SLOTS)
          model.fail($sformatf("%s: sender on %s VC %0d holds %0d credits after draining, expected %0d",
                               what, port_name(p), v, u_sender.credit[p][v], SLOTS));
      end
    model.phase = phase;
  endfunction

  // A replay repeats a counter read but not the count of an error, so reads stay clear of mismatches
  task automatic config_idle();
    int waited;
    waited = 0;
    while ((u_sender.queued_on(PORT_L, CONFIG_VC) != 0 || model.queue[PORT_L][CONFIG_VC].count() != 0)
           && waited < 500) begin
      tick();
      waited++;
    end
  endtask

  task automatic count_window(int length);
    for (int p = 0; p < NUM_PORTS; p++)
      window_count[p] = 0;
    window_begin = edge_index + 1;
    window_length = length;
    wait (edge_index > window_begin + window_length + 1);
  endtask

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      model.fail($sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endfunction

  function automatic void report_same_edge(string what, int tag, int port);
    if (model.request.exists(tag))
      $display("ecc: %s %s access left at edge %0d, the error flit at edge %0d", what, port_name(port),
               model.request[tag].tx_edge, model.last_error_edge[port]);
  endfunction

  // Polls STATUS until the fatal bit shows, then takes the response's edge as the fatal time
  task automatic wait_fatal(string what);
    logic [31:0] data;
    int tx_edge;
    for (int poll = 0; poll < 60; poll++) begin
      cfg_capture(0, 8'h05, 0, data, tx_edge);
      if (data[0]) begin
        model.fatal_seen = 1;
        model.fatal_seen_edge = tx_edge;
        model.set_fatal(1, 1);
        $display("%s: fatal fault seen in STATUS at edge %0d", what, tx_edge);
        return;
      end
      tick(6);
    end
    model.fail($sformatf("%s: STATUS never showed the fatal fault", what));
  endtask

  // A grant bank is named by its input port, an output register bank by its output port
  task automatic check_mismatch_trap(string what, int port, int minimum, int maximum, bit grant = 0);
    logic [31:0] data;
    int tx_edge;
    string bank;
    bank = grant ? "grant" : "output-register";
    cfg_capture(0, 8'h06, 0, data, tx_edge);
    $display("%s: MISMATCH reads %08h", what, data);
    if (data[0] !== 1'b1 || data[1] !== !grant || int'(data[4:2]) != port)
      model.fail($sformatf("%s: MISMATCH %08h, expected a trapped %s mismatch on port %0d", what, data, bank,
                           port));
    if (data[7:5] > 3'd1)
      model.fail($sformatf("%s: MISMATCH retry count %0d for the first mismatch, expected 0 or 1", what, data[7:5]));
    if (int'(data[15:8]) < minimum || int'(data[15:8]) > maximum)
      model.fail($sformatf("%s: MISMATCH counts %0d mismatches, expected %0d to %0d", what, data[15:8], minimum,
                           maximum));
    if (data[31:16] != 0)
      model.fail($sformatf("%s: MISMATCH unused bits set: %08h", what, data));
  endtask

  // Output L's injection spent: trap checked, INJECT cleared and MISMATCH cleared
  task automatic end_injection_on_l(int mismatches);
    check_mismatch_trap(model.phase, PORT_L, mismatches, mismatches);
    model.inject_mode = 0;
    model.inject_known = 1;
    cfg_write(8'h06, 0);
    model.mismatch_known = 1;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int lowest;
    int started [NUM_PORTS];
    int waited;
    bit all_started;

    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    model.latency_enabled = 1;
    set_permutation();
    for (int p = 0; p < NUM_PORTS; p++) begin
      started[p] = tx_total[p];
      feed_class[p] = -1;
      feed_mode[p] = 1;
    end

    waited = 0;
    all_started = 0;
    while (!all_started && waited < 200) begin
      tick();
      waited++;
      all_started = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (tx_total[p] == started[p])
          all_started = 0;
    end
    count_window(1000);
    drain("workload");

    lowest = window_count[0];
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("workload: output %s sent %0d flits in the window", port_name(p), window_count[p]);
      if (window_count[p] < lowest)
        lowest = window_count[p];
    end
    $display("FIGURE flits_per_kcycle %0d", lowest);
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (lowest < 1000)
      model.fail($sformatf("throughput %0d flits per 1000 cycles, goal 1000", lowest));
    if (model.max_latency > 9)
      model.fail($sformatf("latency %0d cycles at edge %0d, limit 9", model.max_latency, model.max_latency_edge));
  endtask

  // CONTENTION
  task automatic run_contention();
    int earlier [NUM_PORTS][NUM_VCS];
    int total;
    int share;
    int length;

    for (int v = 0; v < NUM_VCS; v++)
      u_sink.initial_credits[PORT_L][v] = 4;
    noc_reset(4, 0);
    tick(4);
    bring_up(3, 3, vc_map_of(vc_bit(0), vc_bit(1) | vc_bit(CONFIG_VC), vc_bit(0) | vc_bit(CONFIG_VC), ALL_VCS),
             8'd15, 1);

    // Five inputs, one output
    model.phase = "contention all to E";
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_sender.interleave[p] = 2;
      feed_out[p] = PORT_E;
      feed_class[p] = -1;
      feed_mode[p] = 1;
    end
    tick(150);
    earlier = model.delivered;
    tick(400);
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VCS; v++)
        total += model.delivered[p][v] - earlier[p][v];
    for (int p = 0; p < NUM_PORTS; p++) begin
      share = 0;
      for (int v = 0; v < NUM_VCS; v++)
        share += model.delivered[p][v] - earlier[p][v];
      $display("contention: input %s sent %0d of %0d flits to E", port_name(p), share, total);
      if (share * 10 < total)
        model.fail($sformatf("input %s got %0d of %0d flits on a shared output", port_name(p), share, total));
    end
    drain("contention all to E");

    // Every VC of one input, each to its own output
    model.phase = "contention one input";
    for (int i = 0; i < 40; i++)
      for (int v = 0; v < NUM_VCS; v++) begin
        int outputs [4] = '{PORT_N, PORT_E, PORT_S, PORT_L};
        send(PORT_W, v, packet(outputs[v % 4], 3, $urandom_range(8, 1)));
      end
    tick(60);
    earlier = model.delivered;
    tick(150);
    total = 0;
    for (int v = 0; v < NUM_VCS; v++)
      total += model.delivered[PORT_W][v] - earlier[PORT_W][v];
    for (int v = 0; v < NUM_VCS; v++) begin
      share = model.delivered[PORT_W][v] - earlier[PORT_W][v];
      $display("contention: W VC %0d sent %0d of %0d flits", v, share, total);
      if (share * 100 < total * 15)
        model.fail($sformatf("W VC %0d got %0d of %0d flits of its input", v, share, total));
    end
    drain("contention one input");

    // One output VC wanted by three inputs
    model.phase = "contention one output VC";
    u_sink.delay_min[PORT_N] = 12;
    u_sink.delay_max[PORT_N] = 24;
    foreach (feed_out[p])
      feed_out[p] = PORT_N;
    feed_class[PORT_W] = 0;
    feed_class[PORT_E] = 0;
    feed_class[PORT_S] = 0;
    feed_mode[PORT_W] = 1;
    feed_mode[PORT_E] = 1;
    feed_mode[PORT_S] = 1;
    tick(400);
    drain("contention one output VC");

    // Heads wait at the front of a full input VC while long packets from another input hold
    // their only output VC. The flits behind them carry class 1 in the class bits of word 0,
    // which must never reach a waiting head. An input never waits and blocks at once, because
    // its own writes would move the write pointer away from the waiting head.

    // The flit that refills the slot behind a waiting head is S - 1 flits later and must be a
    // body. A single class 1 flit moves the heads on by one slot, so length + 1 groups put a
    // waiting head on every slot.
    length = 2;
    while ((SLOTS - 1) % length < 2)
      length++;
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_sink.delay_min[p] = 7;
      u_sink.delay_max[p] = 7;
    end
    for (int v = 0; v < NUM_VCS; v++)
      for (int first = 0; first < 3; first++) begin
        model.phase = $sformatf("contention full VC %0d from %s", v, port_name(first));
        for (int p = first; p < NUM_PORTS; p += 3) begin
          int out_port;
          out_port = (p + 2) % NUM_PORTS;
          if (v < data_vcs(p))
            for (int group = 0; group <= length; group++) begin
              for (int i = 0; i <= SLOTS / length; i++) begin
                flit_queue_t flits;
                flits = packet(out_port, 0, length);
                for (int f = 1; f < length; f++)
                  flits[f] = with_class_bits(flits[f], 1);
                send(p, v, flits);
              end
              send(p, v, packet(out_port, 1, 1));
            end
          for (int i = 0; i < (length + 1) * (SLOTS / length + 1) + 2; i++)
            send((p + 1) % NUM_PORTS, 0, packet(out_port, 0, 12));
        end
        drain(model.phase);
      end

    // Everything to a slow local interface
    model.phase = "contention to L";
    u_sink.delay_min[PORT_L] = 1;
    u_sink.delay_max[PORT_L] = 30;
    for (int p = 0; p < NUM_PORTS; p++) begin
      feed_out[p] = PORT_L;
      feed_class[p] = -1;
      feed_mode[p] = 1;
      u_sender.idle_percent[p] = 20;
    end
    for (int i = 0; i < 12; i++) begin
      void'(cfg_request(0, 8'h02, 0));
      tick(25);
    end
    drain("contention to L");
  endtask

  // BACK-TO-BACK PACKETS ON ONE VC
  task automatic run_packets();
    int outputs_w [4] = '{PORT_E, PORT_N, PORT_S, PORT_L};
    int outputs_l [4] = '{PORT_N, PORT_E, PORT_S, PORT_W};
    int outputs_e [4] = '{PORT_W, PORT_N, PORT_S, PORT_L};

    bring_up(2, 2, every_vc_map(), 8'd15, 1);

    // Alone in the router
    model.phase = "packets alone";
    for (int i = 0; i < 48; i++) begin
      send(PORT_W, 0, packet(outputs_w[i % 4], $urandom_range(3), 1 + (i / 4) % 2));
      send(PORT_L, 1, packet(outputs_l[(i + 1) % 4], $urandom_range(3), 1 + (i / 4) % 2));
    end
    drain("packets alone");

    // Against background streams into the same outputs
    model.phase = "packets with contention";
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_sink.delay_min[p] = 3;
      u_sink.delay_max[p] = 12;
    end
    feed_out[PORT_N] = PORT_S;
    feed_out[PORT_S] = PORT_N;
    feed_class[PORT_N] = -1;
    feed_class[PORT_S] = -1;
    feed_mode[PORT_N] = 1;
    feed_mode[PORT_S] = 1;
    tick(30);
    for (int i = 0; i < 64; i++) begin
      send(PORT_W, 0, packet(outputs_w[$urandom_range(3)], $urandom_range(3), $urandom_range(2, 1)));
      send(PORT_E, 1, packet(outputs_e[$urandom_range(3)], $urandom_range(3), $urandom_range(2, 1)));
      send(PORT_L, 0, packet(outputs_l[$urandom_range(3)], $urandom_range(3), $urandom_range(2, 1)));
    end
    tick(200);
    feed_out[PORT_N] = PORT_L;
    feed_out[PORT_S] = PORT_L;
    tick(200);
    drain("packets with contention");
  endtask

  // ERROR CODE
  task automatic run_ecc();
    flit_queue_t flits;
    logic [31:0] data;
    int port;
    int vc;
    int outputs [NUM_PORTS] = '{PORT_E, PORT_S, PORT_W, PORT_N, PORT_E};
    int tag;

    bring_up(2, 1, vc_map_of(vc_bit(0), vc_bit(1), vc_bit(1) | vc_bit(CONFIG_VC), vc_bit(0) | vc_bit(CONFIG_VC)),
             8'd200, 1);

    // Single errors in every bit of a head's word 0
    model.phase = "ecc head word 0";
    for (int b = 0; b < 64; b++) begin
      port = b % NUM_PORTS;
      vc = (b / NUM_PORTS) % data_vcs(port);
      flits = packet(outputs[port], $urandom_range(3), 2);
      flits[0] = flip(flits[0], b);
      send(port, vc, flits);
    end
    drain("ecc head word 0");

    // The route is computed for each single error in the port and destination bits, and the
    // correction picks one result, so every such error needs every direction on every input
    model.phase = "ecc header fields";
    for (int p = 0; p < NUM_PORTS; p++)
      for (int b = 2; b <= 10; b++)
        for (int out_port = 0; out_port < NUM_PORTS; out_port++)
          for (int place = 0; place < 2; place++) begin
            int dest_x;
            int dest_y;
            edge_dest(out_port, place == 1, dest_x, dest_y);
            u_sender.push(p, $urandom_range(data_vcs(p) - 1),
                          flip(head_to(out_port, dest_x, dest_y, $urandom_range(3)), b));
          end
    drain("ecc header fields");

    // Single errors in every bit of word 0 of body and tail flits
    model.phase = "ecc body word 0";
    for (int b = 0; b < 64; b++) begin
      port = (b + 2) % NUM_PORTS;
      vc = (b / NUM_PORTS) % data_vcs(port);
      flits = packet(outputs[port], $urandom_range(3), 3);
      flits[1] = flip(flits[1], b);
      flits[2] = flip(flits[2], 63 - b);
      send(port, vc, flits);
    end
    drain("ecc body word 0");

    // Single errors in every bit of word 1, and in both words of one flit
    model.phase = "ecc word 1";
    for (int b = 0; b < 64; b++) begin
      port = (b + 4) % NUM_PORTS;
      vc = (b / NUM_PORTS) % data_vcs(port);
      flits = packet(outputs[port], $urandom_range(3), 2);
      flits[0] = flip(flits[0], 64 + b);
      flits[1] = flip(flits[1], 64 + (b + 17) % 64);
      if (b % 8 == 3)
        flits[1] = flip(flits[1], (b * 5) % 64);
      send(port, vc, flits);
    end
    drain("ecc word 1");

    // Threshold against the CE counts, then every counter and trap read back
    model.phase = "ecc threshold";
    cfg_read(8'h05, data);
    cfg_write(8'h03, 32'd20);
    cfg_read(8'h05, data);
    expect_equal("STATUS with CE counts above THRESHOLD", data, 32'h6);
    #45.0;
    if (safe_error !== 1'b1)
      model.fail("safe_error low with CE counts above THRESHOLD");
    read_all_registers();
    cfg_write(8'h03, 32'd255);
    cfg_read(8'h05, data);
    expect_equal("STATUS with THRESHOLD 255", data, 32'h4);
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(cfg_request(1, 8'(16 + 4 * p), 32'hFFFF_FFFF));
      void'(cfg_request(1, 8'(19 + 4 * p), 32'hFFFF_FFFF));
    end
    read_all_registers();
    cfg_write(8'h03, 32'd3);

    // Double errors, misrouted heads and special-UE words
    model.phase = "ecc double errors";
    flits = packet(PORT_E, 0, 3);
    flits[0] = flip(flip(flits[0], 64 + 20), 64 + 41);
    flits[1] = flip(flip(flits[1], 64 + 2), 64 + 55);
    send(PORT_W, 0, flits);
    flits = packet(PORT_S, 1, 4);
    flits[1] = flip(flip(flits[1], 30), 47);
    flits[2] = flip(flip(flits[2], 0), 9);
    send(PORT_N, 1, flits);
    flits = packet(PORT_W, 2, 3);
    flits[0] = flip(flip(flits[0], 3), 4);
    send(PORT_E, 2, flits);
    flits = packet(PORT_N, 3, 1);
    flits[0] = flip(flip(flits[0], 13), 60);
    send(PORT_S, 0, flits);
    flits = packet(PORT_N, 0, 3);
    flits[2] = flip(flip(flits[2], 1), 33);
    send(PORT_L, CONFIG_VC - 1, flits);
    send(PORT_L, CONFIG_VC - 1, packet(PORT_E, 2, 2));
    flits = packet(PORT_S, 3, 2);
    flits[1] = flip(flip(flits[1], 0), 1);
    send(PORT_N, NUM_VCS - 1, flits);
    send(PORT_N, NUM_VCS - 1, packet(PORT_L, 1, 2));
    drain("ecc double errors");

    model.phase = "ecc port field";
    for (int field = 5; field < 8; field++) begin
      flits = packet(PORT_E, field - 5, 2);
      flits[0] = with_port(flits[0], field);
      if (field == 6)
        flits[0] = flip(flits[0], 6);
      send(PORT_W, field - 5, flits);
    end

    model.phase = "ecc special UE";
    flits = packet(PORT_S, 1, 2);
    flits[0] = special_word(flits[0], 1);
    send(PORT_N, 0, flits);
    flits = packet(PORT_W, 0, 3);
    flits[1] = special_word(flits[1], 0);
    flits[2] = special_word(flits[2], 1);
    send(PORT_E, 1, flits);
    flits = packet(PORT_E, 2, 2);
    flits[0] = special_word(flits[0], 0);
    send(PORT_W, NUM_VCS - 1, flits);
    drain("ecc special UE");

    // Requests with an uncorrectable word are returned and not executed
    model.phase = "ecc configuration";
    tag = next_tag;
    next_tag++;
    u_sender.push(PORT_L, CONFIG_VC, flip(flip(make_flit(config_data0(1, 8'h03, 33'(tag)),
                                                         config_data1(32'd99, 22'(tag))), 64 + 10), 64 + 11));
    tag = next_tag;
    next_tag++;
    u_sender.push(PORT_L, CONFIG_VC, flip(flip(make_flit(config_data0(1, 8'h03, 33'(tag)),
                                                         config_data1(32'd98, 22'(tag))), 30), 31));
    cfg_read(8'h03, data);
    expect_equal("THRESHOLD after uncorrectable writes", data, 32'd3);
    read_all_registers();

    // Counter and trap reads and clears from one cycle before to two cycles after a new error
    model.phase = "ecc same cycle";
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(cfg_request(1, 8'(16 + 4 * p), 0));
      void'(cfg_request(1, 8'(19 + 4 * p), 0));
    end
    drain("ecc clear");
    for (int offset = -1; offset <= 2; offset++)
      for (int access = 0; access < 6; access++) begin
        int port;
        bit trap_access;
        logic [7:0] address;
        port = access < 4 ? PORT_N : PORT_L;
        trap_access = access == 2 || access == 3;
        flits = packet(PORT_S, 0, 1);
        flits[0] = flip(flits[0], 64 * (access % 2) + 30 + access);
        address = 8'(16 + 4 * port + (trap_access ? 3 : 0));

        // Clear the trap first, because a trap that already holds an error hides the window
        if (trap_access)
          cfg_write(address, 0);

        if (offset <= 0)
          tag = cfg_request(access == 1 || access == 3, address, 0);
        if (offset >= 0)
          send(port, 0, flits);
        tick(offset > 1 ? offset : 1);
        if (offset > 0)
          tag = cfg_request(access == 1 || access == 3, address, 0);
        if (offset < 0)
          send(port, 0, flits);
        cfg_wait(tag, data);
        tick(20);
        report_same_edge(trap_access ? "ERROR_TRAP" : "CE_COUNT", tag, port);

        // Trap contents after the access
        if (trap_access)
          cfg_read(address, data);
      end
    read_all_registers();
    drain("ecc same cycle");

    // Each counter kind runs past 255 on its own input and must stop there
    model.phase = "ecc saturation";
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 3; k++)
        void'(cfg_request(1, 8'(16 + 4 * p + k), 0));
    drain("ecc saturation clear");
    for (int i = 0; i < 260; i++) begin
      vc = i % NUM_VCS;
      if (i < 130) begin
        flits = packet(PORT_S, $urandom_range(3), 1);
        flits[0] = flip(flip(flits[0], 14 + i % 42), 66 + i % 54);
        send(PORT_N, vc, flits);
      end
      flits = packet(PORT_W, $urandom_range(3), 1);
      flits[0] = flip(flip(flits[0], 64 + 10 + i % 40), 64 + 51);
      send(PORT_E, vc, flits);
      flits = packet(PORT_N, $urandom_range(3), 1);
      flits[0] = special_word(flits[0], 1);
      send(PORT_S, vc, flits);
    end
    drain("ecc saturation");
    cfg_read(8'(16 + 4 * PORT_N), data);
    expect_equal("CE_COUNT N after 260 errors", data, 32'd255);
    cfg_read(8'(17 + 4 * PORT_E), data);
    expect_equal("UE_COUNT E after 260 errors", data, 32'd255);
    cfg_read(8'(18 + 4 * PORT_S), data);
    expect_equal("FWD_COUNT S after 260 special-UE words", data, 32'd255);
    read_all_registers();

    // A mismatch while an error flit is in ST, EC or RD. The flit is replayed and counted once.
    for (int ue = 0; ue < 2; ue++)
      for (int offset = 1; offset <= 3; offset++) begin
        model.phase = $sformatf("ecc mismatch near a %s, offset %0d", ue ? "UE" : "CE", offset);
        mismatch_near_error(offset, ue, 0);
        cfg_read(8'(16 + ue + 4 * PORT_N), data);
        expect_equal($sformatf("%s_COUNT N after a replay", ue ? "UE" : "CE"), data, 32'd1);
        tick(2);
        cfg_read(8'(19 + 4 * PORT_N), data);
        if (data[0] !== 1'b1 || data[1] !== 1'(ue) || data[2] !== 1'b1)
          model.fail($sformatf("ERROR_TRAP N %08h after a replayed %s in word 1", data, ue ? "UE" : "CE"));
      end

    // The mismatch instead hits the response of a clear of UE_COUNT, just ahead of a UE. The clear
    // is not executed again by the replay, so the UE stays counted and safe_error rises. The
    // counters of the earlier steps are cleared first, so that this UE alone raises the summary.
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 3; k++)
        cfg_write(8'(16 + k + 4 * p), 0);
    tick(50);
    if (safe_error !== 1'b0)
      model.fail("safe_error high with every counter cleared");
    for (int offset = 1; offset <= 3; offset++) begin
      model.phase = $sformatf("ecc replayed clear, offset %0d", offset);
      mismatch_near_error(offset, 1, 1);
      cfg_capture(0, 8'(17 + 4 * PORT_N), 0, data, tag);
      expect_equal("UE_COUNT N after a replayed clear", data, 32'd1);
      model.ue_count[PORT_N] = 1;
      model.summary_known = 1;
      model.update_summary();
      #45.0;
      if (safe_error !== 1'b1)
        model.fail("safe_error low with a UE counted after a replayed clear");
    end
    read_all_registers();

    // An error and a clear of its counter read from the buffers in one cycle, at every clk_safe
    // phase. THRESHOLD is 0, so the error would raise the summary if it were counted.
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++)
        cfg_write(8'(16 + k + 4 * p), 0);
    cfg_write(8'h03, 32'd0);
    #(summary_settle(0));
    for (int ue = 0; ue < 2; ue++)
      for (int phase = 0; phase < 8; phase++) begin
        model.phase = $sformatf("ecc clear against a %s, phase %0d", ue ? "UE" : "CE", phase);
        clear_against_error(ue, phase);
      end
    drain("ecc clear against an error");
  endtask

  // Arms mode 1 on output L, then sends a configuration request and, offset cycles after it, a
  // flit from N to S with an error in word 1. The request's response mismatches in the cycle in
  // which that flit is in ST (offset 1), EC (2) or RD (3). The request reads THRESHOLD, or with
  // clear set, it clears UE_COUNT of N.
  task automatic mismatch_near_error(int offset, bit ue, bit clear);
    flit_queue_t flits;
    logic [31:0] data;
    int tag;
    for (int k = 0; k < 4; k++)
      void'(cfg_request(1, 8'(16 + k + 4 * PORT_N), 0));
    cfg_write(8'h04, {25'd0, 3'(PORT_L), 4'd1});
    model.mismatch_known = 0;
    flits = packet(PORT_S, 0, 1);
    flits[0] = flip(flits[0], 64 + 20);
    if (ue)
      flits[0] = flip(flits[0], 64 + 33);

    // Whether a clear or an error of one cycle comes first is decided inside the router
    if (clear)
      model.summary_known = 0;
    tag = cfg_request(clear, clear ? 8'(17 + 4 * PORT_N) : 8'h03, 0);
    tick(offset);
    send(PORT_N, 0, flits);
    cfg_wait(tag, data);
    drain(model.phase);
    if (last_rx_edge[PORT_N] - last_rx_edge[PORT_L] != offset)
      model.fail($sformatf("error flit sent %0d cycles after the request, meant %0d",
                           last_rx_edge[PORT_N] - last_rx_edge[PORT_L], offset));
    end_injection_on_l(1);
  endtask

  // RETRY
  task automatic inject_once(int out_port);
    cfg_write(8'h04, {25'd0, 3'(out_port), 4'd1});
    model.mismatch_known = 0;
    tick(30);
  endtask

  task automatic run_retry();
    logic [31:0] data;
    int ports [4] = '{PORT_N, PORT_E, PORT_S, PORT_W};
    int held [NUM_PORTS][NUM_VCS];
    int blocked_vc;
    int blocked_length;
    int total;

    // Class c takes VC c up to the blocked VC, and class 3 the blocked VC or CONFIG_VC
    blocked_vc = CONFIG_VC - 1;
    bring_up(2, 1, vc_map_of(vc_bit(0), vc_bit(blocked_vc < 1 ? blocked_vc : 1),
                             vc_bit(blocked_vc < 2 ? blocked_vc : 2), vc_bit(blocked_vc) | vc_bit(CONFIG_VC)),
             8'd15, 1);
    set_permutation();
    feed_vc_count = CONFIG_VC;
    for (int p = 0; p < NUM_PORTS; p++) begin
      feed_class[p] = -2;
      feed_mode[p] = 1;
    end
    tick(100);

    // One injection
    model.phase = "retry once";
    inject_once(PORT_E);
    tick(60);
    check_mismatch_trap("one retry", PORT_E, 1, 1);
    cfg_read(8'h05, data);
    model.inject_mode = 0;
    model.inject_known = 1;
    cfg_read(8'h04, data);
    cfg_write(8'h06, 32'hFFFF_FFFF);
    model.mismatch_known = 1;

    // Each grant bank once, named by its input port
    model.phase = "retry grant banks";
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_write(8'h04, {24'd0, 1'b1, 3'(p), 4'd1});
      model.mismatch_known = 0;
      tick(60);
      check_mismatch_trap($sformatf("grant bank %s", port_name(p)), p, 1, 1, 1);
      cfg_write(8'h06, 0);
      model.mismatch_known = 1;
    end
    model.inject_mode = 0;
    model.inject_known = 1;

    // Many injections in a row, with traffic on every turn so that each output holds flits of
    // every input when the copies are compared
    model.phase = "retry storm";
    feed_any_turn = 1;
    feed_max_length = 4;
    for (int p = 0; p < NUM_PORTS; p++)
      feed_mode[p] = 2;
    tick(60);
    for (int i = 0; i < 20; i++)
      inject_once(i % 5 == 4 ? PORT_L : ports[i % 5]);
    tick(40);
    check_mismatch_trap("retry storm", PORT_N, 20, 20);
    cfg_write(8'h06, 0);
    model.inject_mode = 0;
    model.inject_known = 1;
    drain("retry storm");
    feed_any_turn = 0;
    feed_max_length = 8;

    // Throughput afterwards
    model.phase = "retry throughput";
    for (int p = 0; p < NUM_PORTS; p++)
      feed_mode[p] = 1;
    tick(100);
    count_window(300);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("retry: output %s sent %0d flits in %0d cycles after the retries", port_name(p), window_count[p],
               window_length);
      if (window_count[p] < window_length)
        model.fail($sformatf("output %s sent %0d flits in %0d cycles after the retries", port_name(p),
                             window_count[p], window_length));
    end
    drain("retry throughput");

    // Every output VC still takes exactly its neighbour's slots. Class 3 reaches CONFIG_VC only
    // behind a packet that is left holding the blocked VC without credits, so that packet's
    // length must not divide the slot count.
    blocked_length = 3;
    while (SLOTS % blocked_length == 0)
      blocked_length++;
    for (int pass = 0; pass < 2; pass++) begin
      model.phase = $sformatf("retry capacity pass %0d", pass);
      for (int p = 0; p < NUM_PORTS; p++) begin
        u_sink.hold[p] = 1;
        for (int v = 0; v < NUM_VCS; v++)
          held[p][v] = u_sink.received[p][v];
      end
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v <= blocked_vc; v++)
          if (pass == 0 || (p == PORT_L && v == blocked_vc)) begin
            total = 0;
            for (int i = 0; total <= SLOTS; i++) begin
              int length;
              length = v == blocked_vc ? blocked_length : 2 + i % 2;
              send(p, v, packet(feed_out[p], v, length));
              total += length;
            end
          end
      tick(100);
      for (int p = 0; p < NUM_PORTS; p++)
        if ((pass == 0 && p != PORT_L) || (pass == 1 && p == PORT_L))
          for (int i = 0; i <= SLOTS / 2; i++)
            send(p, pass == 0 ? CONFIG_VC : 0, packet(feed_out[p], 3, 2));
      tick(100);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++) begin
          int count;
          int expected;
          count = u_sink.received[p][v] - held[p][v];
          expected = SLOTS;
          if (p == PORT_L && v == CONFIG_VC)
            expected = 0;
          if (pass == 0 && p == PORT_N && v == CONFIG_VC)
            continue;
          if (pass == 1 && !(p == PORT_N && v == CONFIG_VC))
            continue;
          if (count != expected)
            model.fail($sformatf("output %s VC %0d sent %0d flits against %0d credits after the retries",
                                 port_name(p), v, count, expected));
        end
      drain($sformatf("retry capacity pass %0d", pass));
    end

    // MISMATCH counts past 255 and stops there. With no data on L, each INJECT response is
    // the next flit on L after the write before it, so every write costs exactly one mismatch.
    model.phase = "retry count saturation";
    cfg_write(8'h06, 0);
    model.mismatch_known = 0;
    for (int i = 0; i < 260; i++)
      cfg_write(8'h04, {25'd0, 3'(PORT_L), 4'd1});
    cfg_write(8'h04, 0);
    check_mismatch_trap("retry count saturation", PORT_L, 255, 255);
    cfg_write(8'h06, 0);
    model.mismatch_known = 1;
    drain("retry count saturation");
  endtask

  // FATAL FAULT
  task automatic run_fatal();
    logic [31:0] data;
    flit_queue_t flits;
    int tx_edge;
    int count [NUM_PORTS];

    // Persistent injection under traffic
    model.phase = "fatal every flit";
    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    set_permutation();
    for (int p = 0; p < NUM_PORTS; p++) begin
      feed_class[p] = -1;
      feed_mode[p] = 1;
    end
    flits = packet(PORT_S, 1, 1);
    flits[0] = flip(flip(flits[0], 64 + 7), 64 + 8);
    send(PORT_N, 2, flits);
    tick(100);
    model.set_fatal(0, 0);
    model.mismatch_known = 0;
    cfg_write(8'h04, {25'd0, 3'(PORT_E), 4'd2});
    wait_fatal("fatal every flit");
    check_mismatch_trap("fatal every flit", PORT_E, 4, 255);
    cfg_read(8'h05, data);
    expect_equal("STATUS after the fatal fault", data, 32'h7);
    cfg_read(8'(17 + 4 * PORT_N), data);
    expect_equal("UE_COUNT N after the fatal fault", data, 32'd1);
    count = tx_total;
    tick(200);
    for (int p = 1; p < NUM_PORTS; p++)
      if (tx_total[p] != count[p])
        model.fail($sformatf("output %s sent %0d flits after the fatal fault", port_name(p), tx_total[p] - count[p]));
    if (safe_fatal !== 1'b1 || safe_error !== 1'b1)
      model.fail($sformatf("safe_fatal %b safe_error %b after the fatal fault with a UE counted", safe_fatal,
                           safe_error));

    // scan_en holds both synchroniser inputs low
    model.phase = "fatal scan_en";
    feeders_off();
    u_sender.flush();
    monitor_on = 0;
    u_sink.checking = 0;
    @(posedge clk_safe);
    #2.1;
    scan_rise_time = $realtime;
    scan_en = 1'b1;
    #80.0;
    if (safe_fatal !== 1'b0 || safe_error !== 1'b0)
      model.fail($sformatf("safe_fatal %b safe_error %b with scan_en high", safe_fatal, safe_error));
    scan_en = 1'b0;
    safe_skip_until = $realtime + 1.0e6;
    noc_reset(4, 0);
    safe_skip_until = $realtime;
    monitor_on = 1;
    u_sink.checking = 1;
    tick(4);

    // Stuck valid on an idle router
    model.phase = "fatal stuck valid";
    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    tick(20);
    model.set_fatal(0, 0);
    model.mismatch_known = 0;
    cfg_write(8'h04, {25'd0, 3'(PORT_W), 4'd3});
    wait_fatal("fatal stuck valid");
    check_mismatch_trap("fatal stuck valid", PORT_W, 4, 255);
    #45.0;
    if (safe_fatal !== 1'b1)
      model.fail("safe_fatal low after the stuck-valid fatal fault");
    noc_reset(3, 0);
    tick(4);

    // Stuck grant valid on an idle router
    model.phase = "fatal stuck grant";
    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    tick(20);
    model.set_fatal(0, 0);
    model.mismatch_known = 0;
    cfg_write(8'h04, {24'd0, 1'b1, 3'(PORT_S), 4'd3});
    wait_fatal("fatal stuck grant");
    check_mismatch_trap("fatal stuck grant", PORT_S, 4, 255, 1);
    noc_reset(3, 0);
    tick(4);

    // Both words uncorrectable, on every input in turn
    for (int p = 0; p < NUM_PORTS; p++) begin
      model.phase = $sformatf("fatal both words on %s", port_name(p));
      bring_up(2, 1, every_vc_map(), 8'd15, 1);
      send(PORT_E, 0, packet(PORT_W, 0, 2));
      tick(30);
      model.set_fatal(0, 0);
      flits = packet(legal_output(p), 2, 1);
      flits[0] = flip(flip(flip(flip(flits[0], 20 + p), 21 + p), 64 + 20), 64 + 21);
      send(p, p == PORT_L ? 0 : 1, flits);
      wait_fatal(model.phase);
      cfg_read(8'h06, data);
      expect_equal("MISMATCH after a fatal fault from the data path", data, 32'd0);

      // Whether the dropped flit counts as a UE is not specified
      cfg_capture(0, 8'h05, 0, data, tx_edge);
      if (data[0] !== 1'b1 || data[2] !== 1'b1)
        model.fail($sformatf("STATUS %08h after a flit with both words uncorrectable", data));
      #45.0;
      if (safe_fatal !== 1'b1)
        model.fail("safe_fatal low after a flit with both words uncorrectable");
      noc_reset(5, 0);
      tick(4);
    end

    // Recovery
    model.phase = "fatal recovery";
    read_all_registers();
    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    for (int p = 0; p < NUM_PORTS; p++)
      send(p, 0, packet(feed_out[p], 0, 3));
    drain("fatal recovery");
  endtask

  // CONFIGURATION
  task automatic run_config();
    flit_queue_t flits;
    logic [31:0] data;
    int tags [$];
    int addresses [$];
    int config_credits;
    int release_edge;

    // Only the configuration VC has credits until run is set
    model.phase = "config after reset";
    tick(2);
    release_edge = noc_release_edge;
    send(PORT_L, 0, packet(PORT_N, 0, 2));
    wait (edge_index >= release_edge + 60);
    config_credits = model.credits[PORT_L][CONFIG_VC];
    if (config_credits != SLOTS)
      model.fail($sformatf("%0d configuration VC credits in the 60 cycles after reset, expected %0d",
                           config_credits, SLOTS));
    if (first_credit_edge[PORT_L][CONFIG_VC] < 0)
      model.fail("no configuration credit after reset");
    else
      $display("config: first configuration credit at %0d cycles after the release edge",
               first_credit_edge[PORT_L][CONFIG_VC] - release_edge);

    // Reset values and unused addresses
    read_all_registers();
    addresses = '{'h07, 'h08, 'h0F, 'h24, 'h25, 'h3F, 'h40, 'h7F, 'h80, 'hFE, 'hFF};
    foreach (addresses[i])
      tags.push_back(cfg_request(0, 8'(addresses[i]), 0));
    foreach (tags[i])
      cfg_wait(tags[i], data);

    // A data flit on the configuration VC comes back unchanged
    send(PORT_L, CONFIG_VC, packet(PORT_L, 1, 1));

    // Writes before run
    model.phase = "config writes";
    cfg_write(8'h01, 32'hFFFF_FFFF);
    cfg_write(8'h01, 32'h0000_0052);
    cfg_write(8'h02, 32'hFFFF_FFFF);
    cfg_write(8'h02, vc_map_of(ALL_VCS & ~vc_bit(0), vc_bit(0) | vc_bit(CONFIG_VC), vc_bit(1), vc_bit(0) | vc_bit(1)));
    // Fields of zero, one with only the unused bits above the field set, keep the narrower maps of
    // classes 0 and 2 while classes 1 and 3 take theirs; then every class back to every VC, and
    // the last write leaves the narrower map again
    cfg_write(8'h02, {8'(vc_bit(0)), ~8'(ALL_VCS), 8'(vc_bit(1)), 8'h00});
    cfg_write(8'h02, 32'hFFFF_FFFF);
    cfg_write(8'h02, vc_map_of(ALL_VCS & ~vc_bit(0), vc_bit(0) | vc_bit(CONFIG_VC), vc_bit(1), vc_bit(0) | vc_bit(1)));
    cfg_write(8'h03, 32'hFFFF_FF07);
    cfg_write(8'h04, 32'hFFFF_FF7C);
    cfg_write(8'h04, 32'h0000_0030);
    cfg_write(8'h04, 32'h0000_0000);
    cfg_write(8'h05, 32'hFFFF_FFFF);
    cfg_write(8'h06, 32'hFFFF_FFFF);
    cfg_write(8'h00, 32'h0000_0000);
    cfg_write(8'h00, 32'hFFFF_FFFE);
    for (int address = 16; address < 36; address++)
      void'(cfg_request(1, 8'(address), 32'hFFFF_FFFF));
    foreach (addresses[i])
      void'(cfg_request(1, 8'(addresses[i]), 32'hFFFF_FFFF));
    read_all_registers();
    tags.delete();
    foreach (addresses[i])
      tags.push_back(cfg_request(0, 8'(addresses[i]), 0));
    foreach (tags[i])
      cfg_wait(tags[i], data);
    tick(100);

    // An INJECT write right behind a read arms one injection, from its own response. The read
    // of MISMATCH right behind them is the flit that it inverts, and its replay must return
    // what its first execution read, before that mismatch.
    model.phase = "config inject behind a read";
    cfg_write(8'h06, 0);
    model.mismatch_known = 0;
    tags.delete();
    tags.push_back(cfg_request(0, 8'h05, 0));
    tags.push_back(cfg_request(1, 8'h04, {25'd0, 3'(PORT_L), 4'd1}));
    tags.push_back(cfg_request(0, 8'h06, 0, 1, 32'd0, 32'd0));
    foreach (tags[i])
      cfg_wait(tags[i], data);
    check_back_to_back("inject behind a read", tags);
    expect_equal("replayed MISMATCH read behind a read and an INJECT write", data, 32'd0);
    tick(20);
    check_mismatch_trap("inject behind a read, read again", PORT_L, 1, 1);

    // A clear of MISMATCH whose own response mismatches is not executed again by the replay
    model.phase = "config replayed clear";
    cfg_write(8'h04, {25'd0, 3'(PORT_L), 4'd1});
    cfg_write(8'h06, 0);
    model.mismatch_known = 0;
    check_mismatch_trap("replayed clear of MISMATCH", PORT_L, 1, 1);
    model.inject_mode = 0;
    model.inject_known = 1;
    cfg_read(8'h04, data);
    cfg_write(8'h06, 0);
    model.mismatch_known = 1;
    tick(20);

    // Run, then the locked registers
    model.phase = "config run";
    node_x = 2;
    node_y = 5;
    cfg_write(8'h00, 32'hFFFF_FFFF);
    cfg_read(8'h05, data);
    cfg_write(8'h01, 32'h0000_0033);
    cfg_write(8'h02, 32'h0F0F_0F0F);
    cfg_write(8'h00, 32'h0000_0000);
    cfg_write(8'h03, 32'h0000_0009);
    cfg_write(8'h04, 32'h0000_0030);
    cfg_write(8'h04, 32'h0000_0000);
    read_all_registers();
    send(PORT_L, CONFIG_VC, packet(PORT_L, 2, 1));
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < data_vcs(p); v++)
        send(p, v, packet(legal_output(p), $urandom_range(3), $urandom_range(4, 1)));
    drain("config run");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < data_vcs(p); v++)
        if (first_credit_edge[p][v] < 0)
          model.fail($sformatf("no data credit on %s VC %0d after run", port_name(p), v));

    // A counter read replayed by a mismatch, with a clear of that counter right behind it. The
    // clear executes before the replay, and the replay must still return the count.
    for (int round = 0; round < 3; round++) begin
      int count;
      model.phase = $sformatf("config replayed read %0d", round);
      count = 3 + 2 * round;
      for (int i = 0; i < count; i++) begin
        flits = packet(PORT_S, 0, 1);
        flits[0] = flip(flits[0], 64 + 10 + i);
        send(PORT_N, i % data_vcs(PORT_N), flits);
      end
      drain(model.phase);
      model.mismatch_known = 0;
      tags.delete();
      tags.push_back(cfg_request(1, 8'h04, {25'd0, 3'(PORT_L), 4'd1}));
      tags.push_back(cfg_request(0, 8'(16 + 4 * PORT_N), 0));
      tags.push_back(cfg_request(1, 8'(16 + 4 * PORT_N), 0));
      foreach (tags[i])
        cfg_wait(tags[i], data);
      check_back_to_back(model.phase, tags);
      data = model.request.exists(tags[1]) ? model.request[tags[1]].data : 'x;
      expect_equal($sformatf("CE_COUNT N after %0d CEs, read replayed ahead of its clear", count), data,
                   32'(count));
      end_injection_on_l(1);
      cfg_read(8'(16 + 4 * PORT_N), data);
    end

    // A read replayed twice. The response of the first INJECT write arms an injection that
    // inverts the response of the second, and the replay of the second arms one that inverts
    // the read's first replay. The write right behind the read changes its register before
    // either replay, and both replays must still return the data of the first execution.
    for (int round = 0; round < 2; round++) begin
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] expected;
      if (round == 0) begin
        model.phase = "config read replayed twice, CE_COUNT and its clear";
        address = 8'(16 + 4 * PORT_N);
        value = 0;
        expected = 4;
        for (int i = 0; i < 4; i++) begin
          flits = packet(PORT_S, 0, 1);
          flits[0] = flip(flits[0], 64 + 20 + i);
          send(PORT_N, i % data_vcs(PORT_N), flits);
        end
        drain(model.phase);
      end else begin
        model.phase = "config read replayed twice, THRESHOLD and its write";
        address = 8'h03;
        value = 32'h0000_002A;
        expected = 32'(model.threshold);
      end
      model.mismatch_known = 0;
      tags.delete();
      tags.push_back(cfg_request(1, 8'h04, {25'd0, 3'(PORT_L), 4'd1}));
      tags.push_back(cfg_request(1, 8'h04, {25'd0, 3'(PORT_L), 4'd1}));
      tags.push_back(cfg_request(0, address, 0));
      tags.push_back(cfg_request(1, address, value));
      foreach (tags[i])
        cfg_wait(tags[i], data);
      check_back_to_back(model.phase, tags);
      data = model.request.exists(tags[2]) ? model.request[tags[2]].data : 'x;
      expect_equal($sformatf("register %02h read twice replayed ahead of a write to it", address), data, expected);
      end_injection_on_l(2);
    end

    // INJECT keeps mode 1 until the injection armed by the value that it holds has acted. The
    // response of the second write meets the injection of the first and is replayed, and only
    // the replay arms the injection on E.
    model.phase = "config inject read back";
    model.mismatch_known = 0;
    cfg_write(8'h04, {25'd0, 3'(PORT_L), 4'd1});
    cfg_write(8'h04, {25'd0, 3'(PORT_E), 4'd1});
    cfg_read(8'h04, data);
    expect_equal("INJECT while the injection on E is armed", data, {25'd0, 3'(PORT_E), 4'd1});
    send(PORT_W, 0, packet(PORT_E, 0, 1));
    drain(model.phase);
    model.inject_mode = 0;
    model.inject_known = 1;
    cfg_read(8'h04, data);
    expect_equal("INJECT after the injection on E acted", data, {25'd0, 3'(PORT_E), 4'd0});
    check_mismatch_trap(model.phase, PORT_L, 2, 2);
    cfg_write(8'h06, 0);
    model.mismatch_known = 1;
    drain(model.phase);
  endtask

  // Requests queued together must enter on successive cycles for the timing of a step to hold
  function automatic void check_back_to_back(string what, int tags [$]);
    int edges [$];
    foreach (tags[i])
      if (model.request.exists(tags[i]))
        edges.push_back(model.request[tags[i]].rx_edge);
    foreach (edges[i])
      if (i > 0 && edges[i] != edges[i - 1] + 1)
        model.fail($sformatf("%s: requests entered at edges %p, meant back to back", what, edges));
  endfunction

  // FABRIC RESET ALONE
  function automatic void check_first_access(string what, int port, int vc);
    if (first_credit_edge[port][vc] < 0 || first_rx_edge[port][vc] < 0)
      model.fail($sformatf("%s: no credit or no flit on %s VC %0d after reset", what, port_name(port), vc));
    else if (first_rx_edge[port][vc] != first_credit_edge[port][vc] + 1)
      model.fail($sformatf("%s: first flit on %s VC %0d at edge %0d, first credit at %0d", what, port_name(port),
                           vc, first_rx_edge[port][vc], first_credit_edge[port][vc]));
  endfunction

  task automatic run_reset_noc();
    logic [31:0] data;
    int release_edge;

    model.phase = "reset_noc before";
    bring_up(1, 2, vc_map_of(vc_bit(0) | vc_bit(CONFIG_VC), vc_bit(CONFIG_VC - 1) | vc_bit(CONFIG_VC),
                             vc_bit(0) | vc_bit(1), ALL_VCS), 8'd3, 1);
    cfg_write(8'h04, 32'h0000_0030);
    set_permutation();
    for (int p = 0; p < NUM_PORTS; p++) begin
      feed_class[p] = -1;
      feed_mode[p] = 1;
    end
    feed_error_percent = 4;
    tick(300);
    void'(cfg_request(0, 8'h05, 0));
    tick(7);

    // Reset in mid-traffic, with junk on every input while it is held
    model.phase = "reset_noc";
    feed_error_percent = 0;
    noc_reset(6, 1);
    release_edge = u_sink.edge_count + 1;
    read_all_registers();
    wait (edge_index > release_edge + 40);
    check_first_access("reset_noc configuration", PORT_L, CONFIG_VC);

    // Data queued before run leaves on the first data credit of each port
    model.phase = "reset_noc after";
    node_x = 3;
    node_y = 3;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < data_vcs(p); v++)
        send(p, v, packet(legal_output(p), 0, 1));
    void'(cfg_request(1, 8'h01, 32'h0000_0033));
    cfg_write(8'h00, 32'd1);
    tick(100);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int first_vc;
      first_vc = 0;
      for (int v = 0; v < data_vcs(p); v++)
        if (first_credit_edge[p][v] >= 0 && (first_credit_edge[p][first_vc] < 0
            || first_credit_edge[p][v] < first_credit_edge[p][first_vc]))
          first_vc = v;
      check_first_access("reset_noc data", p, first_vc);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      feed_mode[p] = 1;
    tick(200);
    drain("reset_noc after");
    read_all_registers();
  endtask

  // SAFETY RESET ALONE
  task automatic run_reset_safe();
    flit_queue_t flits;
    logic [31:0] data;
    int tags [$];
    int shown [2];
    int earlier [NUM_PORTS];
    int during [NUM_PORTS];
    realtime released;

    bring_up(2, 1, every_vc_map(), 8'd15, 1);
    set_permutation();
    for (int p = 0; p < NUM_PORTS; p++) begin
      feed_class[p] = -1;
      feed_mode[p] = 1;
    end
    flits = packet(PORT_W, 0, 1);
    flits[0] = flip(flip(flits[0], 64 + 30), 64 + 31);
    send(PORT_E, NUM_VCS - 1, flits);
    tick(120);
    if (safe_error !== 1'b1)
      model.fail("safe_error low with a UE counted");

    // Held in mid-traffic while the summary stays set
    model.phase = "reset_safe with summary set";
    earlier = tx_total;
    #3.1;
    rst_safe_n = 1'b0;
    #0.5;
    if (safe_error !== 1'b0 || safe_fatal !== 1'b0)
      model.fail("safe outputs not low right after rst_safe_n fell");
    #36.3;
    rst_safe_n = 1'b1;
    released = $realtime;
    safe_skip_until = released + 51.0;
    during = tx_total;
    for (int p = 0; p < NUM_PORTS; p++)
      if (during[p] - earlier[p] < 24)
        model.fail($sformatf("output %s sent %0d flits in 32 cycles of rst_safe_n", port_name(p),
                             during[p] - earlier[p]));
    #51.0;
    if (safe_error !== 1'b1)
      model.fail("safe_error not back five clk_safe cycles after rst_safe_n rose");

    // The summary clears and sets again while the safety reset is held
    model.phase = "reset_safe with summary changing";
    for (int p = 0; p < NUM_PORTS; p++)
      tags.push_back(cfg_request(1, 8'(17 + 4 * p), 0));
    foreach (tags[i])
      cfg_wait(tags[i], data);
    #(summary_settle(0));
    if (safe_error !== 1'b0)
      model.fail("safe_error still high with every UE count cleared");
    #1.7;
    rst_safe_n = 1'b0;
    flits = packet(PORT_N, 1, 1);
    flits[0] = flip(flip(flits[0], 64 + 50), 64 + 52);
    send(PORT_S, 2, flits);
    #43.0;
    rst_safe_n = 1'b1;
    released = $realtime;
    safe_skip_until = released + 51.0;
    #51.0;
    if (safe_error !== 1'b1)
      model.fail("safe_error does not show a UE counted during rst_safe_n");
    tick(100);
    drain("reset_safe");
    read_all_registers();

    // Summaries of a few cycles at every clk_safe phase, ended by a UE_COUNT clear or by a
    // THRESHOLD write above a CE. Every case is reported. A summary of 8 cycles allows one
    // length of safe_error only, so that every other hold of the error level shows at some phase.
    model.shown_limit = 200;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++)
        cfg_write(8'(16 + k + 4 * p), 0);
    cfg_write(8'h03, 32'd0);
    #(summary_settle(0));
    for (int threshold_end = 0; threshold_end < 2; threshold_end++) begin
      shown[threshold_end] = 0;
      for (int gap = 1; gap <= 8; gap++)
        for (int phase = 0; phase < 8; phase++) begin
          bit seen;
          model.phase = $sformatf("reset_safe short summary, %s, gap %0d, phase %0d", ending(threshold_end), gap,
                                  phase);
          short_summary(threshold_end, gap, phase, seen);
          shown[threshold_end] += seen;
        end
    end
    $display("reset_safe: safe_error showed %0d of 64 summaries ended by a UE_COUNT clear", shown[0]);
    $display("reset_safe: safe_error showed %0d of 64 summaries ended by a THRESHOLD write", shown[1]);
    drain("reset_safe short summaries");
  endtask

  // ERROR SUMMARY AND SAFE_ERROR
  function automatic string ending(bit threshold_end);
    if (threshold_end)
      return "CE then THRESHOLD write";
    return "UE then UE_COUNT clear";
  endfunction

  // Starts a step in a given clk_noc cycle of the clk_safe period
  task automatic align_to_safe(int phase);
    @(posedge clk_safe);
    tick(phase + 1);
  endtask

  function automatic logic [127:0] error_flit(bit ue);
    flit_queue_t flits;
    flits = packet(PORT_S, 0, 1);
    flits[0] = flip(flits[0], 64 + 20);
    if (ue)
      flits[0] = flip(flits[0], 64 + 33);
    return flits[0];
  endfunction

  // THRESHOLD is 0, so a single error would raise the summary. The clear wins over it, so the
  // summary must stay low in STATUS and on safe_error.
  task automatic clear_against_error(bit ue, int phase);
    logic [31:0] data;
    int tags [$];
    string kind;
    realtime deadline;
    kind = ue ? "UE" : "CE";
    align_to_safe(phase);
    safe_error_seen = 0;
    u_sender.push(PORT_N, 0, error_flit(ue));
    tags.push_back(cfg_request(1, 8'(16 + ue + 4 * PORT_N), 0));
    for (int i = 0; i < 4; i++)
      tags.push_back(cfg_request(0, 8'h05, 0));
    foreach (tags[i]) begin
      cfg_wait(tags[i], data);
      if (i > 0)
        expect_equal($sformatf("STATUS %0d cycles after a %s and a clear of %s_COUNT in one cycle", i, kind, kind),
                     data, 32'h4);
    end
    check_back_to_back(model.phase, tags);
    if (model.request.exists(tags[0]) && model.request[tags[0]].rx_edge != last_rx_edge[PORT_N])
      model.fail($sformatf("error flit entered at edge %0d, the clear at %0d, meant in one cycle",
                           last_rx_edge[PORT_N], model.request[tags[0]].rx_edge));

    // A summary raised in the seventh cycle after the error would have reached safe_error by now
    deadline = $realtime + (last_rx_edge[PORT_N] + 7 - edge_index) * period_ns + 30.0;
    if (deadline > $realtime)
      #(deadline - $realtime);
    if (safe_error_seen)
      model.fail($sformatf("safe_error rose for a %s that a clear of %s_COUNT in the same cycle wins over", kind,
                           kind));
    cfg_read(8'(16 + ue + 4 * PORT_N), data);
  endtask

  // An error on N, and gap cycles later the request that ends the summary. However short the
  // summary, it must show on safe_error within three clk_safe cycles of rising.
  task automatic short_summary(bit threshold_end, int gap, int phase, output bit seen);
    logic [31:0] data;
    int tag;
    int error_edge;
    realtime deadline;
    align_to_safe(phase);
    safe_error_seen = 0;
    safe_error_rises = 0;
    safe_error_cycles = 0;
    u_sender.push(PORT_N, 0, error_flit(!threshold_end));
    tick(gap);
    if (threshold_end)
      tag = cfg_request(1, 8'h03, 32'd255);
    else
      tag = cfg_request(1, 8'(17 + 4 * PORT_N), 0);
    cfg_wait(tag, data);
    error_edge = last_rx_edge[PORT_N];
    if (model.request.exists(tag) && model.request[tag].rx_edge - error_edge != gap)
      model.fail($sformatf("request entered %0d cycles after the error flit, meant %0d",
                           model.request[tag].rx_edge - error_edge, gap));

    // The summary rises in the seventh cycle after the error flit is sampled
    deadline = $realtime + (error_edge + 7 - edge_index) * period_ns + 30.0;
    if (deadline > $realtime)
      #(deadline - $realtime);
    seen = safe_error_seen;
    if (!seen)
      model.fail($sformatf("safe_error stayed low for a short summary (gap %0d, phase %0d)", gap, phase));

    // The error level is held for 16 cycles after the summary falls
    deadline = $realtime + (error_edge + gap + 7 + 16 - edge_index) * period_ns + 30.0;
    if (deadline > $realtime)
      #(deadline - $realtime);
    if (safe_error !== 1'b0)
      model.fail("safe_error still high three clk_safe cycles after the error level fell");
    check_error_length(tag);
    if (threshold_end) begin
      cfg_write(8'(16 + 4 * PORT_N), 0);
      cfg_write(8'h03, 32'd0);
    end
  endtask

  // A summary of L cycles keeps safe_error high for (L + 16) / 8 clk_safe cycles, rounded down or
  // up. L is taken between the two responses at the pins, which follow their reads equally late.
  function automatic void check_error_length(int tag);
    int length;
    int shortest;
    int longest;
    if (!model.request.exists(tag) || model.request[tag].tx_edge < 0) begin
      model.fail("no response to the request that ends the summary, so its length is unknown");
      return;
    end
    length = model.request[tag].tx_edge - model.last_error_edge[PORT_N];
    shortest = (length + 16) / 8;
    longest = (length + 16 + 7) / 8;
    if (safe_error_rises != 1)
      model.fail($sformatf("safe_error rose %0d times for one summary", safe_error_rises));
    else if (safe_error_cycles < shortest || safe_error_cycles > longest)
      model.fail($sformatf("safe_error high for %0d clk_safe cycles after a summary of %0d cycles, expected %0d to %0d",
                           safe_error_cycles, length, shortest, longest));
  endfunction

  // RANDOM
  task automatic run_random();
    logic [31:0] map;
    logic [31:0] data;
    int ports [4] = '{PORT_N, PORT_E, PORT_S, PORT_W};
    int wide_class;

    // One class takes every VC, so that every output VC sees traffic
    wide_class = $urandom_range(3);
    for (int c = 0; c < 4; c++) begin
      logic [NUM_VCS-1:0] vcs;
      vcs = NUM_VCS'($urandom_range((1 << CONFIG_VC) - 1, 1));
      vcs[CONFIG_VC] = 1'($urandom_range(1));
      map[8 * c +: 8] = c == wide_class ? 8'(ALL_VCS) : 8'(vcs);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_sink.delay_min[p] = $urandom_range(6, 1);
      u_sink.delay_max[p] = $urandom_range(30, 7);
      u_sender.interleave[p] = 2;
      u_sender.idle_percent[p] = $urandom_range(40);
      for (int v = 0; v < NUM_VCS; v++)
        u_sink.initial_credits[p][v] = p == PORT_L ? $urandom_range(SLOTS, 2) : SLOTS;
    end
    noc_reset(3, 0);
    tick(3);
    bring_up($urandom_range(6, 1), $urandom_range(6, 1), map, 8'($urandom_range(40)), 1);
    $display("random: seed %0d node %0d,%0d VC_MAP %08h", seed, node_x, node_y, map);

    for (int round = 0; round < 2; round++) begin
      // Traffic with errors, counter reads and clears. The second round also takes the turns
      // that XY routing never makes.
      model.phase = $sformatf("random errors %0d", round);
      feed_any_turn = round == 1;
      feed_error_percent = 6;
      feed_max_length = 8;
      for (int p = 0; p < NUM_PORTS; p++) begin
        feed_class[p] = -1;
        feed_mode[p] = 2;
      end
      for (int i = 0; i < 24; i++) begin
        int choice;
        if (i == 12) begin
          for (int p = 0; p < NUM_PORTS; p++)
            u_sink.hold[p] = 0;
          config_idle();
          cfg_write(8'h04, {25'd0, 3'(ports[$urandom_range(3)]), 4'd1});
          model.mismatch_known = 0;
          tick(40);
        end
        choice = $urandom_range(9);
        if (choice < 5)
          void'(cfg_request(0, 8'(16 + $urandom_range(19)), 0));
        else if (choice < 7)
          void'(cfg_request(1, 8'(16 + $urandom_range(19)), $urandom));
        else if (choice < 8)
          void'(cfg_request(1, 8'h03, $urandom_range(30)));
        else
          void'(cfg_request(0, 8'h05, 0));
        for (int p = 0; p < NUM_PORTS; p++)
          if ($urandom_range(9) == 0)
            u_sink.hold[p] = !u_sink.hold[p];
        tick($urandom_range(30, 5));
      end
      drain($sformatf("random errors %0d", round));
      read_all_registers();

      // Clean traffic with single injections
      model.phase = $sformatf("random injections %0d", round);
      feed_error_percent = 0;
      cfg_write(8'h06, 0);
      for (int i = 0; i < 3; i++) begin
        int port;
        int sent;
        int waited;
        port = ports[$urandom_range(3)];
        drain("random before injection");
        cfg_write(8'h04, {25'd0, 3'(port), 4'd1});
        model.mismatch_known = 0;
        sent = tx_total[port];
        for (int p = 0; p < NUM_PORTS; p++)
          feed_mode[p] = 2;
        waited = 0;
        while (tx_total[port] == sent && waited < 600) begin
          tick();
          waited++;
        end
        tick($urandom_range(60, 20));
        model.inject_mode = 0;
        model.inject_known = 1;
      end
      drain($sformatf("random injections %0d", round));
      cfg_read(8'h04, data);
      cfg_read(8'h06, data);
      $display("random: MISMATCH reads %08h after three single injections", data);
      if (data[15:8] != 8'd3 || data[0] !== 1'b1)
        model.fail($sformatf("MISMATCH %08h after three single injections, expected three mismatches", data));
      cfg_write(8'h06, 0);
    end
  endtask

  // MAIN
  initial begin
    model = new();
    edge_index = 0;
    serial = 0;
    next_tag = 1;
    monitor_on = 1;
    noc_in_reset = 0;
    noc_assert_edge = 0;
    noc_release_edge = -10;
    safe_on = 0;
    safe_skip_until = 0.0;
    scan_rise_time = 0.0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    window_begin = 1 << 30;
    window_length = 0;
    feed_depth = 24;
    feed_error_percent = 0;
    feed_max_length = 8;
    feed_vc_count = NUM_VCS;
    feed_any_turn = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_total[p] = 0;
      window_count[p] = 0;
      feed_mode[p] = 0;
      feed_out[p] = PORT_L;
      feed_class[p] = -1;
      feed_next_vc[p] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        first_credit_edge[p][v] = -1;
        first_rx_edge[p][v] = -1;
      end
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 20000;
    model.phase = test;

    start_up();
    case (test)
      "workload": run_workload();
      "contention": run_contention();
      "packets": run_packets();
      "ecc": run_ecc();
      "retry": run_retry();
      "fatal": run_fatal();
      "config": run_config();
      "reset_noc": run_reset_noc();
      "reset_safe": run_reset_safe();
      "random": run_random();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
