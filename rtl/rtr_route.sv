// Lookahead XY route: the output port at the next router on the way to a destination.
module rtr_route (
  input  logic [2:0] node_x,
  input  logic [2:0] node_y,
  input  logic [2:0] port,          // output port at this router
  input  logic [2:0] dest_x,
  input  logic [2:0] dest_y,
  output logic [2:0] next_port
);

  localparam logic [2:0] PORT_L = 3'd0;
  localparam logic [2:0] PORT_N = 3'd1;
  localparam logic [2:0] PORT_E = 3'd2;
  localparam logic [2:0] PORT_S = 3'd3;
  localparam logic [2:0] PORT_W = 3'd4;

  function automatic logic [2:0] xy_port(logic [2:0] x, logic [2:0] y, logic [2:0] to_x, logic [2:0] to_y);
    if (to_x > x)
      return PORT_E;
    else if (to_x < x)
      return PORT_W;
    else if (to_y > y)
      return PORT_N;
    else if (to_y < y)
      return PORT_S;
    else
      return PORT_L;
  endfunction

  always_comb
    case (port)
      PORT_N:
        next_port = xy_port(node_x, node_y + 3'd1, dest_x, dest_y);
      PORT_E:
        next_port = xy_port(node_x + 3'd1, node_y, dest_x, dest_y);
      PORT_S:
        next_port = xy_port(node_x, node_y - 3'd1, dest_x, dest_y);
      PORT_W:
        next_port = xy_port(node_x - 3'd1, node_y, dest_x, dest_y);
      default:
        next_port = PORT_L;
    endcase

endmodule
