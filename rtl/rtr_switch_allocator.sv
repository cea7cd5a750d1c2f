// VC and switch allocation of one cycle, separable and round robin at both stages.
module rtr_switch_allocator #(
  parameter  int NUM_VCS = 4,
  localparam int V  = NUM_VCS,
  localparam int S  = 64 / NUM_VCS,
  localparam int PW = $clog2(S),
  localparam int VB = $clog2(NUM_VCS)
) (
  // INPUT UNIT TABLES
  input  logic [4:0][V-1:0][PW-1:0] vc_wr_ptr,
  input  logic [4:0][V-1:0]         vc_wr_wrap,
  input  logic [4:0][63:0][2:0]     slot_port,
  input  logic [4:0][63:0][1:0]     slot_type,
  input  logic [4:0][63:0][1:0]     slot_class,

  // SPECULATIVE STATE
  input  logic [4:0][V-1:0][S-1:0]  read_ptr,       // one-hot
  input  logic [4:0][V-1:0]         read_wrap,
  input  logic [4:0][V-1:0]         allocated,
  input  logic [4:0][V-1:0][2:0]    route_port,
  input  logic [4:0][V-1:0][V-1:0]  route_vc,       // one-hot
  input  logic [4:0][V-1:0]         credit_ok,      // at least one credit left
  input  logic [4:0][V-1:0]         open_vc,        // free, with a credit, and not reserved
  input  logic [4:0][V-1:0]         input_last,
  input  logic [4:0][4:0]           output_last,
  input  logic [4:0][V-1:0]         vc_last,

  // FRONT ENTRIES
  input  logic [4:0][V-1:0]         front_valid,    // flit at the read pointer
  input  logic [4:0][V-1:0][4:0]    front_port,     // its output port, one-hot
  input  logic [4:0][V-1:0][V-1:0]  front_vcs,      // the output VCs that its class allows
  input  logic [4:0][V-1:0]         front_tail,

  // CONFIGURATION
  input  logic                      serve_data,     // run is set and no fatal fault
  input  logic [3:0][V-1:0]         vc_map,

  // GRANTS, ONE PER INPUT AT MOST
  output logic [4:0]                grant_valid,
  output logic [4:0][V-1:0]         grant_vc,
  output logic [4:0][4:0]           grant_port,     // zero without a grant
  output logic [4:0][2:0]           grant_route,    // output port, known before the output stage
  output logic [4:0][V-1:0]         grant_out_vc,
  output logic [4:0]                grant_head,
  output logic [4:0]                grant_tail,
  output logic [4:0][5:0]           grant_slot,

  // FRONT ENTRIES OF THE NEXT CYCLE
  output logic [4:0][V-1:0]         next_valid,
  output logic [4:0][V-1:0][4:0]    next_port,
  output logic [4:0][V-1:0][V-1:0]  next_vcs,
  output logic [4:0][V-1:0]         next_tail
);

  localparam int CONFIG_VC = V - 1;

  function automatic logic [4:0] port_onehot(input logic [2:0] index);
    port_onehot = '0;
    for (int p = 0; p < 5; p++)
      if (index == 3'(p))
        port_onehot[p] = 1'b1;
  endfunction

  function automatic logic [V-1:0] vc_onehot(input logic [VB-1:0] index);
    vc_onehot = '0;
    for (int w = 0; w < V; w++)
      if (index == VB'(w))
        vc_onehot[w] = 1'b1;
  endfunction

  logic [4:0][V-1:0]         request;
  logic [4:0][V-1:0][4:0]    want_port;
  logic [4:0][V-1:0][V-1:0]  want_out_vc;
  logic [4:0][V-1:0]         want_head;
  logic [4:0][V-1:0]         want_tail;
  logic [4:0][V-1:0][5:0]    head_slot;

  logic [4:0][V-1:0]         input_grant;
  logic [4:0][4:0]           output_request;   // [output][input]
  logic [4:0][4:0]           output_grant;     // [output][input]
  logic [4:0][4:0]           output_grant_by_input;

  // REQUESTS
  // Allocation reads registers only. Each input VC keeps a registered entry of
  // the flit at its read pointer, and a head takes the round-robin pick of the
  // open VCs that its class allows at the port of that entry.
  for (genvar i = 0; i < 5; i++) begin : gen_input
    logic [V-1:0] granted_vc;

    assign granted_vc = input_grant[i] & {V{|output_grant_by_input[i]}};

    for (genvar v = 0; v < V; v++) begin : gen_vc
      logic [S-1:0]  write_onehot;
      logic [S-1:0]  step_ptr;
      logic [PW-1:0] read_index;
      logic          one_present;
      logic          two_present;

      always_comb begin
        write_onehot = '0;
        read_index = '0;
        for (int k = 0; k < S; k++) begin
          if (vc_wr_ptr[i][v] == PW'(k))
            write_onehot[k] = 1'b1;
          if (read_ptr[i][v][k])
            read_index = read_index | PW'(k);
        end
      end

      assign head_slot[i][v] = 6'(v*S) + 6'(read_index);

      // OCCUPANCY
      // A VC holds exactly one flit when the write position is one past the
      // read position, because it never holds more than S.
      assign step_ptr = {read_ptr[i][v][S-2:0], read_ptr[i][v][S-1]};
      assign one_present = ~|(read_ptr[i][v] & write_onehot) | (read_wrap[i][v] ^ vc_wr_wrap[i][v]);
      assign two_present = one_present & ~|(step_ptr & write_onehot);

      if (i == 0 && v == CONFIG_VC) begin : gen_config
        // Every configuration flit is a packet of its own on output L, VC V-1,
        // and it is still served after the fatal fault.
        assign next_valid[i][v] = granted_vc[v] ? two_present : one_present;
        assign next_port[i][v] = 5'b00001;
        assign next_vcs[i][v] = vc_onehot(VB'(CONFIG_VC));
        assign next_tail[i][v] = 1'b1;

        assign request[i][v] = front_valid[i][v] & credit_ok[0][CONFIG_VC];
        assign want_port[i][v] = 5'b00001;
        assign want_out_vc[i][v] = vc_onehot(VB'(CONFIG_VC));
        assign want_head[i][v] = 1'b1;
        assign want_tail[i][v] = 1'b1;
      end
      else begin : gen_data
        logic [S-1:0][2:0] table_port;
        logic [S-1:0]      table_tail;
        logic [S-1:0][1:0] table_class;
        logic [2:0]        read_port;
        logic              read_tail;
        logic [1:0]        read_class;
        logic [2:0]        step_port;
        logic              step_tail;
        logic [1:0]        step_class;

        logic [4:0]        route_onehot;
        logic [4:0]        route_credit;
        logic              route_ok;
        logic [V-1:0]      front_open;
        logic [V-1:0]      front_last;
        logic [V-1:0]      front_free;
        logic [V-1:0]      head_vc;
        logic              front_ok;

        for (genvar k = 0; k < S; k++) begin : gen_slot
          assign table_port[k] = slot_port[i][v*S + k];
          assign table_tail[k] = slot_type[i][v*S + k][1];
          assign table_class[k] = slot_class[i][v*S + k];
        end

        // NEXT FRONT ENTRY
        // Both candidates are looked up from the registered pointer beside the
        // allocation, and the grant only selects between them.
        always_comb begin
          read_port = '0;
          read_tail = 1'b0;
          read_class = '0;
          step_port = '0;
          step_tail = 1'b0;
          step_class = '0;
          for (int k = 0; k < S; k++) begin
            if (read_ptr[i][v][k]) begin
              read_port = read_port | table_port[k];
              read_tail = read_tail | table_tail[k];
              read_class = read_class | table_class[k];
            end
            if (step_ptr[k]) begin
              step_port = step_port | table_port[k];
              step_tail = step_tail | table_tail[k];
              step_class = step_class | table_class[k];
            end
          end
        end

        assign next_valid[i][v] = granted_vc[v] ? two_present : one_present;
        assign next_port[i][v] = granted_vc[v] ? port_onehot(step_port) : port_onehot(read_port);
        assign next_vcs[i][v] = granted_vc[v] ? vc_map[step_class] : vc_map[read_class];
        assign next_tail[i][v] = granted_vc[v] ? step_tail : read_tail;

        // ROUTE AND VC CHECK
        always_comb begin
          front_open = '0;
          front_last = '0;
          for (int p = 0; p < 5; p++) begin
            if (front_port[i][v][p]) begin
              front_open = front_open | open_vc[p];
              front_last = front_last | vc_last[p];
            end
          end
        end

        assign front_free = front_vcs[i][v] & front_open;
        assign front_ok = |front_free;

        rtr_arbiter #(.N(V)) u_vc_arbiter (
          .request (front_free),
          .last    (front_last),
          .grant   (head_vc)
        );

        assign route_onehot = port_onehot(route_port[i][v]);
        for (genvar p = 0; p < 5; p++) begin : gen_port
          assign route_credit[p] = |(credit_ok[p] & route_vc[i][v]);
        end
        assign route_ok = |(route_onehot & route_credit);

        assign request[i][v] = front_valid[i][v] & serve_data & (allocated[i][v] ? route_ok : front_ok);
        assign want_port[i][v] = allocated[i][v] ? route_onehot : front_port[i][v];
        assign want_out_vc[i][v] = allocated[i][v] ? route_vc[i][v] : head_vc;
        assign want_head[i][v] = ~allocated[i][v];
        assign want_tail[i][v] = front_tail[i][v];
      end
    end

    // INPUT STAGE
    rtr_arbiter #(.N(V)) u_input_arbiter (
      .request (request[i]),
      .last    (input_last[i]),
      .grant   (input_grant[i])
    );

    // SELECTED VC
    logic [4:0]      picked_port;
    logic [V-1:0]    picked_out_vc;
    logic            picked_head;
    logic            picked_tail;
    logic [5:0]      picked_slot;

    always_comb begin
      picked_port = '0;
      picked_out_vc = '0;
      picked_head = 1'b0;
      picked_tail = 1'b0;
      picked_slot = '0;
      for (int v = 0; v < V; v++) begin
        if (input_grant[i][v]) begin
          picked_port = picked_port | want_port[i][v];
          picked_out_vc = picked_out_vc | want_out_vc[i][v];
          picked_head = picked_head | want_head[i][v];
          picked_tail = picked_tail | want_tail[i][v];
          picked_slot = picked_slot | head_slot[i][v];
        end
      end
    end

    for (genvar o = 0; o < 5; o++) begin : gen_request
      assign output_request[o][i] = picked_port[o];
    end

    // GRANT
    for (genvar o = 0; o < 5; o++) begin : gen_grant
      assign output_grant_by_input[i][o] = output_grant[o][i];
    end

    assign grant_port[i] = output_grant_by_input[i];

    assign grant_valid[i] = |grant_port[i];
    assign grant_vc[i] = input_grant[i];
    assign grant_route[i] = {picked_port[4], picked_port[2] | picked_port[3], picked_port[1] | picked_port[3]};
    assign grant_out_vc[i] = picked_out_vc;
    assign grant_head[i] = picked_head;
    assign grant_tail[i] = picked_tail;
    assign grant_slot[i] = picked_slot;
  end

  // OUTPUT STAGE
  for (genvar o = 0; o < 5; o++) begin : gen_output
    rtr_arbiter #(.N(5)) u_output_arbiter (
      .request (output_request[o]),
      .last    (output_last[o]),
      .grant   (output_grant[o])
    );
  end

endmodule
