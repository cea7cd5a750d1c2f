// Five-port dual-lockstep virtual-channel mesh router.
module gaillardia_rtr #(
  parameter  int NUM_VCS = 3,
  localparam int VB = $clog2(NUM_VCS)
) (
  input  logic            clk_noc,
  input  logic            rst_noc_n,
  input  logic            clk_safe,
  input  logic            rst_safe_n,
  output logic            safe_fatal,
  output logic            safe_error,
  input  logic            scan_en,
  input  logic [7:0]      scan_in,
  output logic [7:0]      scan_out,

  // LOCAL PORT
  input  logic            l_rx_valid,
  input  logic [VB-1:0]   l_rx_vc,
  input  logic [127:0]    l_rx_flit,
  output logic            l_rx_crd_valid,
  output logic [VB-1:0]   l_rx_crd_vc,
  output logic            l_tx_valid,
  output logic [VB-1:0]   l_tx_vc,
  output logic [127:0]    l_tx_flit,
  input  logic            l_tx_crd_valid,
  input  logic [VB-1:0]   l_tx_crd_vc,

  // NORTH PORT
  input  logic            n_rx_valid,
  input  logic [VB-1:0]   n_rx_vc,
  input  logic [127:0]    n_rx_flit,
  output logic            n_rx_crd_valid,
  output logic [VB-1:0]   n_rx_crd_vc,
  output logic            n_tx_valid,
  output logic [VB-1:0]   n_tx_vc,
  output logic [127:0]    n_tx_flit,
  input  logic            n_tx_crd_valid,
  input  logic [VB-1:0]   n_tx_crd_vc,

  // EAST PORT
  input  logic            e_rx_valid,
  input  logic [VB-1:0]   e_rx_vc,
  input  logic [127:0]    e_rx_flit,
  output logic            e_rx_crd_valid,
  output logic [VB-1:0]   e_rx_crd_vc,
  output logic            e_tx_valid,
  output logic [VB-1:0]   e_tx_vc,
  output logic [127:0]    e_tx_flit,
  input  logic            e_tx_crd_valid,
  input  logic [VB-1:0]   e_tx_crd_vc,

  // SOUTH PORT
  input  logic            s_rx_valid,
  input  logic [VB-1:0]   s_rx_vc,
  input  logic [127:0]    s_rx_flit,
  output logic            s_rx_crd_valid,
  output logic [VB-1:0]   s_rx_crd_vc,
  output logic            s_tx_valid,
  output logic [VB-1:0]   s_tx_vc,
  output logic [127:0]    s_tx_flit,
  input  logic            s_tx_crd_valid,
  input  logic [VB-1:0]   s_tx_crd_vc,

  // WEST PORT
  input  logic            w_rx_valid,
  input  logic [VB-1:0]   w_rx_vc,
  input  logic [127:0]    w_rx_flit,
  output logic            w_rx_crd_valid,
  output logic [VB-1:0]   w_rx_crd_vc,
  output logic            w_tx_valid,
  output logic [VB-1:0]   w_tx_vc,
  output logic [127:0]    w_tx_flit,
  input  logic            w_tx_crd_valid,
  input  logic [VB-1:0]   w_tx_crd_vc
);

  localparam int V  = NUM_VCS;
  localparam int S  = 64 / NUM_VCS;
  localparam int PW = $clog2(S);
  localparam int CW = $clog2(S + 1);
  localparam int GW = 2 * VB + 13;
  localparam int SW = 5 * V * (PW + 5 + VB) + 5 * V * (1 + CW) + 5 * V + 25 + 5 * V;

  // RESETS
  logic reset_noc;
  logic reset_safe;

  rtr_reset_sync u_reset_noc (
    .clk   (clk_noc),
    .rst_n (rst_noc_n),
    .reset (reset_noc)
  );

  rtr_reset_sync u_reset_safe (
    .clk   (clk_safe),
    .rst_n (rst_safe_n),
    .reset (reset_safe)
  );

  // PINS BY PORT NUMBER
  logic [4:0]           rx_valid;
  logic [4:0][VB-1:0]   rx_vc;
  logic [4:0][127:0]    rx_flit;
  logic [4:0]           rx_crd_valid;
  logic [4:0][VB-1:0]   rx_crd_vc;
  logic [4:0]           tx_valid;
  logic [4:0][VB-1:0]   tx_vc;
  logic [4:0][127:0]    tx_flit;
  logic [4:0]           tx_crd_valid;
  logic [4:0][VB-1:0]   tx_crd_vc;

  assign rx_valid = {w_rx_valid, s_rx_valid, e_rx_valid, n_rx_valid, l_rx_valid};
  assign rx_vc = {w_rx_vc, s_rx_vc, e_rx_vc, n_rx_vc, l_rx_vc};
  assign rx_flit = {w_rx_flit, s_rx_flit, e_rx_flit, n_rx_flit, l_rx_flit};
  assign tx_crd_valid = {w_tx_crd_valid, s_tx_crd_valid, e_tx_crd_valid, n_tx_crd_valid, l_tx_crd_valid};
  assign tx_crd_vc = {w_tx_crd_vc, s_tx_crd_vc, e_tx_crd_vc, n_tx_crd_vc, l_tx_crd_vc};

  assign l_rx_crd_valid = rx_crd_valid[0];
  assign l_rx_crd_vc = rx_crd_vc[0];
  assign l_tx_valid = tx_valid[0];
  assign l_tx_vc = tx_vc[0];
  assign l_tx_flit = tx_flit[0];

  assign n_rx_crd_valid = rx_crd_valid[1];
  assign n_rx_crd_vc = rx_crd_vc[1];
  assign n_tx_valid = tx_valid[1];
  assign n_tx_vc = tx_vc[1];
  assign n_tx_flit = tx_flit[1];

  assign e_rx_crd_valid = rx_crd_valid[2];
  assign e_rx_crd_vc = rx_crd_vc[2];
  assign e_tx_valid = tx_valid[2];
  assign e_tx_vc = tx_vc[2];
  assign e_tx_flit = tx_flit[2];

  assign s_rx_crd_valid = rx_crd_valid[3];
  assign s_rx_crd_vc = rx_crd_vc[3];
  assign s_tx_valid = tx_valid[3];
  assign s_tx_vc = tx_vc[3];
  assign s_tx_flit = tx_flit[3];

  assign w_rx_crd_valid = rx_crd_valid[4];
  assign w_rx_crd_vc = rx_crd_vc[4];
  assign w_tx_valid = tx_valid[4];
  assign w_tx_vc = tx_vc[4];
  assign w_tx_flit = tx_flit[4];

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INPUT UNIT SIGNALS
  logic [4:0][V-1:0][PW-1:0] vc_wr_ptr;
  logic [4:0][V-1:0]         vc_wr_wrap;
  logic [4:0][63:0][2:0]     slot_port;
  logic [4:0][63:0][1:0]     slot_type;
  logic [4:0][63:0][1:0]     slot_class;
  logic [4:0]                read_valid;
  logic [4:0][5:0]           read_slot;
  logic [4:0][127:0]         read_flit;
  logic [4:0]                commit_valid;
  logic [4:0][VB-1:0]        commit_vc;
  logic [4:0][7:0]           ce_count;
  logic [4:0][7:0]           ue_count;
  logic [4:0][7:0]           fwd_count;
  logic [4:0][16:0]          error_trap;
  logic [4:0]                clear_ce;
  logic [4:0]                clear_ue;
  logic [4:0]                clear_fwd;
  logic [4:0]                clear_trap;
  logic [4:0]                double_ue;

  // CONFIGURATION SIGNALS
  logic                      cfg_valid;
  logic                      cfg_first;
  logic                      cfg_write;
  logic [7:0]                cfg_address;
  logic [31:0]               cfg_wdata;
  logic [31:0]               cfg_rdata;
  logic                      run;
  logic [2:0]                node_x;
  logic [2:0]                node_y;
  logic [3:0][V-1:0]         vc_map;
  logic                      cfg_inject;
  logic                      read_inject;
  logic                      inject_armed;
  logic                      inject_done;
  logic                      error_level;
  logic [15:0]               mismatch_trap;
  logic                      clear_mismatch;

  // LOCKSTEP SIGNALS
  logic                      stall;
  logic                      fatal;
  logic [4:0]                commit;
  logic [4:0]                credit_valid;
  logic [4:0][VB-1:0]        credit_vc;

  logic [4:0]                grant_valid_a,  grant_valid_b;
  logic [4:0][GW-1:0]        grant_word_a,   grant_word_b;
  logic [4:0]                out_valid_a,    out_valid_b;
  logic [4:0][VB-1:0]        out_vc_a,       out_vc_b;
  logic [4:0][127:0]         out_flit_a,     out_flit_b;
  logic [4:0][4:0]           out_in_port_a,  out_in_port_b;
  logic [4:0][VB-1:0]        out_in_vc_a,    out_in_vc_b;
  logic [4:0]                out_head_a,     out_head_b;
  logic [4:0]                out_tail_a,     out_tail_b;
  logic [SW-1:0]             committed_a,    committed_b;

  // Copy A alone drives the buffer reads.
  assign read_valid = grant_valid_a;

  rtr_input_unit #(.NUM_VCS(NUM_VCS), .PORT(0)) u_input_l (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[0]),
    .rx_vc        (rx_vc[0]),
    .rx_flit      (rx_flit[0]),
    .rx_crd_valid (rx_crd_valid[0]),
    .rx_crd_vc    (rx_crd_vc[0]),
    .node_x       (node_x),
    .node_y       (node_y),
    .run          (run),
    .fatal        (fatal),
    .vc_wr_ptr    (vc_wr_ptr[0]),
    .vc_wr_wrap   (vc_wr_wrap[0]),
    .slot_port    (slot_port[0]),
    .slot_type    (slot_type[0]),
    .slot_class   (slot_class[0]),
    .read_valid   (read_valid[0]),
    .read_slot    (read_slot[0]),
    .stall        (stall),
    .read_flit    (read_flit[0]),
    .commit_valid (commit_valid[0]),
    .commit_vc    (commit_vc[0]),
    .ce_count     (ce_count[0]),
    .ue_count     (ue_count[0]),
    .fwd_count    (fwd_count[0]),
    .error_trap   (error_trap[0]),
    .clear_ce     (clear_ce[0]),
    .clear_ue     (clear_ue[0]),
    .clear_fwd    (clear_fwd[0]),
    .clear_trap   (clear_trap[0]),
    .double_ue    (double_ue[0]),
    .cfg_valid    (cfg_valid),
    .cfg_first    (cfg_first),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_inject   (cfg_inject),
    .read_inject  (read_inject)
  );

  rtr_input_unit #(.NUM_VCS(NUM_VCS), .PORT(1)) u_input_n (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[1]),
    .rx_vc        (rx_vc[1]),
    .rx_flit      (rx_flit[1]),
    .rx_crd_valid (rx_crd_valid[1]),
    .rx_crd_vc    (rx_crd_vc[1]),
    .node_x       (node_x),
    .node_y       (node_y),
    .run          (run),
    .fatal        (fatal),
    .vc_wr_ptr    (vc_wr_ptr[1]),
    .vc_wr_wrap   (vc_wr_wrap[1]),
    .slot_port    (slot_port[1]),
    .slot_type    (slot_type[1]),
    .slot_class   (slot_class[1]),
    .read_valid   (read_valid[1]),
    .read_slot    (read_slot[1]),
    .stall        (stall),
    .read_flit    (read_flit[1]),
    .commit_valid (commit_valid[1]),
    .commit_vc    (commit_vc[1]),
    .ce_count     (ce_count[1]),
    .ue_count     (ue_count[1]),
    .fwd_count    (fwd_count[1]),
    .error_trap   (error_trap[1]),
    .clear_ce     (clear_ce[1]),
    .clear_ue     (clear_ue[1]),
    .clear_fwd    (clear_fwd[1]),
    .clear_trap   (clear_trap[1]),
    .double_ue    (double_ue[1]),
    .cfg_valid    (),
    .cfg_first    (),
    .cfg_write    (),
    .cfg_address  (),
    .cfg_wdata    (),
    .cfg_rdata    ('0),
    .cfg_inject   (1'b0),
    .read_inject  ()
  );

  rtr_input_unit #(.NUM_VCS(NUM_VCS), .PORT(2)) u_input_e (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[2]),
    .rx_vc        (rx_vc[2]),
    .rx_flit      (rx_flit[2]),
    .rx_crd_valid (rx_crd_valid[2]),
    .rx_crd_vc    (rx_crd_vc[2]),
    .node_x       (node_x),
    .node_y       (node_y),
    .run          (run),
    .fatal        (fatal),
    .vc_wr_ptr    (vc_wr_ptr[2]),
    .vc_wr_wrap   (vc_wr_wrap[2]),
    .slot_port    (slot_port[2]),
    .slot_type    (slot_type[2]),
    .slot_class   (slot_class[2]),
    .read_valid   (read_valid[2]),
    .read_slot    (read_slot[2]),
    .stall        (stall),
    .read_flit    (read_flit[2]),
    .commit_valid (commit_valid[2]),
    .commit_vc    (commit_vc[2]),
    .ce_count     (ce_count[2]),
    .ue_count     (ue_count[2]),
    .fwd_count    (fwd_count[2]),
    .error_trap   (error_trap[2]),
    .clear_ce     (clear_ce[2]),
    .clear_ue     (clear_ue[2]),
    .clear_fwd    (clear_fwd[2]),
    .clear_trap   (clear_trap[2]),
    .double_ue    (double_ue[2]),
    .cfg_valid    (),
    .cfg_first    (),
    .cfg_write    (),
    .cfg_address  (),
    .cfg_wdata    (),
    .cfg_rdata    ('0),
    .cfg_inject   (1'b0),
    .read_inject  ()
  );

  rtr_input_unit #(.NUM_VCS(NUM_VCS), .PORT(3)) u_input_s (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[3]),
    .rx_vc        (rx_vc[3]),
    .rx_flit      (rx_flit[3]),
    .rx_crd_valid (rx_crd_valid[3]),
    .rx_crd_vc    (rx_crd_vc[3]),
    .node_x       (node_x),
    .node_y       (node_y),
    .run          (run),
    .fatal        (fatal),
    .vc_wr_ptr    (vc_wr_ptr[3]),
    .vc_wr_wrap   (vc_wr_wrap[3]),
    .slot_port    (slot_port[3]),
    .slot_type    (slot_type[3]),
    .slot_class   (slot_class[3]),
    .read_valid   (read_valid[3]),
    .read_slot    (read_slot[3]),
    .stall        (stall),
    .read_flit    (read_flit[3]),
    .commit_valid (commit_valid[3]),
    .commit_vc    (commit_vc[3]),
    .ce_count     (ce_count[3]),
    .ue_count     (ue_count[3]),
    .fwd_count    (fwd_count[3]),
    .error_trap   (error_trap[3]),
    .clear_ce     (clear_ce[3]),
    .clear_ue     (clear_ue[3]),
    .clear_fwd    (clear_fwd[3]),
    .clear_trap   (clear_trap[3]),
    .double_ue    (double_ue[3]),
    .cfg_valid    (),
    .cfg_first    (),
    .cfg_write    (),
    .cfg_address  (),
    .cfg_wdata    (),
    .cfg_rdata    ('0),
    .cfg_inject   (1'b0),
    .read_inject  ()
  );

  rtr_input_unit #(.NUM_VCS(NUM_VCS), .PORT(4)) u_input_w (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[4]),
    .rx_vc        (rx_vc[4]),
    .rx_flit      (rx_flit[4]),
    .rx_crd_valid (rx_crd_valid[4]),
    .rx_crd_vc    (rx_crd_vc[4]),
    .node_x       (node_x),
    .node_y       (node_y),
    .run          (run),
    .fatal        (fatal),
    .vc_wr_ptr    (vc_wr_ptr[4]),
    .vc_wr_wrap   (vc_wr_wrap[4]),
    .slot_port    (slot_port[4]),
    .slot_type    (slot_type[4]),
    .slot_class   (slot_class[4]),
    .read_valid   (read_valid[4]),
    .read_slot    (read_slot[4]),
    .stall        (stall),
    .read_flit    (read_flit[4]),
    .commit_valid (commit_valid[4]),
    .commit_vc    (commit_vc[4]),
    .ce_count     (ce_count[4]),
    .ue_count     (ue_count[4]),
    .fwd_count    (fwd_count[4]),
    .error_trap   (error_trap[4]),
    .clear_ce     (clear_ce[4]),
    .clear_ue     (clear_ue[4]),
    .clear_fwd    (clear_fwd[4]),
    .clear_trap   (clear_trap[4]),
    .double_ue    (double_ue[4]),
    .cfg_valid    (),
    .cfg_first    (),
    .cfg_write    (),
    .cfg_address  (),
    .cfg_wdata    (),
    .cfg_rdata    ('0),
    .cfg_inject   (1'b0),
    .read_inject  ()
  );

  // CONFIGURATION
  rtr_config #(.NUM_VCS(NUM_VCS)) u_config (
    .clk            (clk_noc),
    .reset          (reset_noc),
    .cfg_valid      (cfg_valid),
    .cfg_first      (cfg_first),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .run            (run),
    .node_x         (node_x),
    .node_y         (node_y),
    .vc_map         (vc_map),
    .threshold      (),
    .cfg_inject     (cfg_inject),
    .inject_armed   (inject_armed),
    .inject_done    (inject_done),
    .fatal          (fatal),
    .error_level    (error_level),
    .mismatch_trap  (mismatch_trap),
    .clear_mismatch (clear_mismatch),
    .ce_count       (ce_count),
    .ue_count       (ue_count),
    .fwd_count      (fwd_count),
    .error_trap     (error_trap),
    .clear_ce       (clear_ce),
    .clear_ue       (clear_ue),
    .clear_fwd      (clear_fwd),
    .clear_trap     (clear_trap)
  );

  // SWITCH COPIES
  rtr_switch #(.NUM_VCS(NUM_VCS)) u_switch_a (
    .clk             (clk_noc),
    .reset           (reset_noc),
    .scan_en         (scan_en),
    .vc_wr_ptr       (vc_wr_ptr),
    .vc_wr_wrap      (vc_wr_wrap),
    .slot_port       (slot_port),
    .slot_type       (slot_type),
    .slot_class      (slot_class),
    .read_flit       (read_flit),
    .run             (run),
    .fatal           (fatal),
    .vc_map          (vc_map),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .stall           (stall),
    .commit          (commit),
    .grant_valid     (grant_valid_a),
    .grant_word      (grant_word_a),
    .read_slot       (read_slot),
    .out_valid       (out_valid_a),
    .out_vc          (out_vc_a),
    .out_flit        (out_flit_a),
    .out_in_port     (out_in_port_a),
    .out_in_vc       (out_in_vc_a),
    .out_head        (out_head_a),
    .out_tail        (out_tail_a),
    .committed       (committed_a)
  );

  rtr_switch #(.NUM_VCS(NUM_VCS)) u_switch_b (
    .clk             (clk_noc),
    .reset           (reset_noc),
    .scan_en         (scan_en),
    .vc_wr_ptr       (vc_wr_ptr),
    .vc_wr_wrap      (vc_wr_wrap),
    .slot_port       (slot_port),
    .slot_type       (slot_type),
    .slot_class      (slot_class),
    .read_flit       (read_flit),
    .run             (run),
    .fatal           (fatal),
    .vc_map          (vc_map),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .stall           (stall),
    .commit          (commit),
    .grant_valid     (grant_valid_b),
    .grant_word      (grant_word_b),
    .read_slot       (),
    .out_valid       (out_valid_b),
    .out_vc          (out_vc_b),
    .out_flit        (out_flit_b),
    .out_in_port     (out_in_port_b),
    .out_in_vc       (out_in_vc_b),
    .out_head        (out_head_b),
    .out_tail        (out_tail_b),
    .committed       (committed_b)
  );

  // COMPARE
  rtr_lockstep #(.NUM_VCS(NUM_VCS)) u_lockstep (
    .clk             (clk_noc),
    .reset           (reset_noc),
    .grant_valid_a   (grant_valid_a),
    .grant_word_a    (grant_word_a),
    .out_valid_a     (out_valid_a),
    .out_vc_a        (out_vc_a),
    .out_flit_a      (out_flit_a),
    .out_in_port_a   (out_in_port_a),
    .out_in_vc_a     (out_in_vc_a),
    .out_head_a      (out_head_a),
    .out_tail_a      (out_tail_a),
    .committed_a     (committed_a),
    .grant_valid_b   (grant_valid_b),
    .grant_word_b    (grant_word_b),
    .out_valid_b     (out_valid_b),
    .out_vc_b        (out_vc_b),
    .out_flit_b      (out_flit_b),
    .out_in_port_b   (out_in_port_b),
    .out_in_vc_b     (out_in_vc_b),
    .out_head_b      (out_head_b),
    .out_tail_b      (out_tail_b),
    .committed_b     (committed_b),
    .double_ue       (double_ue),
    .read_inject     (read_inject),
    .inject_armed    (inject_armed),
    .inject_done     (inject_done),
    .clear_mismatch  (clear_mismatch),
    .mismatch_trap   (mismatch_trap),
    .stall           (stall),
    .commit          (commit),
    .commit_valid    (commit_valid),
    .commit_vc       (commit_vc),
    .fatal           (fatal)
  );

  // PIN REGISTERS
  rtr_tx_pins #(.NUM_VCS(NUM_VCS)) u_tx_pins (
    .clk          (clk_noc),
    .reset        (reset_noc),
    .scan_en      (scan_en),
    .out_valid    (out_valid_a),
    .commit       (commit),
    .out_vc       (out_vc_a),
    .out_flit     (out_flit_a),
    .tx_valid     (tx_valid),
    .tx_vc        (tx_vc),
    .tx_flit      (tx_flit),
    .tx_crd_valid (tx_crd_valid),
    .tx_crd_vc    (tx_crd_vc),
    .credit_valid (credit_valid),
    .credit_vc    (credit_vc)
  );

  // SAFETY OUTPUTS
  rtr_safety u_safety (
    .clk_noc       (clk_noc),
    .scan_en       (scan_en),
    .fatal         (fatal),
    .error_level   (error_level),
    .clk_safe      (clk_safe),
    .reset_safe    (reset_safe),
    .safe_fatal    (safe_fatal),
    .safe_error    (safe_error)
  );

endmodule
