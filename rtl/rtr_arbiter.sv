// Round-robin arbiter that gives priority to the requester after the last winner.
module rtr_arbiter #(
  parameter int N = 4
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] last,          // one-hot, previous winner
  output logic [N-1:0] grant
);

  // Each grant is a request that no requester of higher priority blocks. The
  // priority pairs come from the pointer alone, so the request path is two
  // gates deep.
  logic [N-1:0]        after_last;
  logic [N-1:0][N-1:0] beats;         // [j][k]: j goes ahead of k

  // PRIORITY WINDOW
  assign after_last[0] = 1'b0;
  for (genvar k = 1; k < N; k++) begin : gen_window
    assign after_last[k] = after_last[k-1] | last[k-1];
  end

  // PRIORITY PAIRS
  for (genvar j = 0; j < N; j++) begin : gen_ahead
    for (genvar k = 0; k < N; k++) begin : gen_behind
      if (j < k) begin : gen_lower
        assign beats[j][k] = after_last[j] | ~after_last[k];
      end
      else if (j > k) begin : gen_higher
        assign beats[j][k] = after_last[j] & ~after_last[k];
      end
      else begin : gen_self
        assign beats[j][k] = 1'b0;
      end
    end
  end

  // GRANTS
  for (genvar k = 0; k < N; k++) begin : gen_grant
    logic [N-1:0] blocked;
    for (genvar j = 0; j < N; j++) begin : gen_blocker
      assign blocked[j] = request[j] & beats[j][k];
    end
    assign grant[k] = request[k] & ~|blocked;
  end

endmodule
