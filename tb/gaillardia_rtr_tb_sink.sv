module gaillardia_rtr_tb_sink
  import gaillardia_rtr_code_pkg::*;
(
  input  logic clk,
  input  logic [NUM_PORTS-1:0] valid,
  input  logic [NUM_PORTS-1:0][VB-1:0] vc,
  input  logic [NUM_PORTS-1:0][127:0] flit,
  output logic [NUM_PORTS-1:0] crd_valid,
  output logic [NUM_PORTS-1:0][VB-1:0] crd_vc
);

  typedef struct {
    int vc;
    int due;
  } return_t;

  // Arrays of queues are avoided because Verilator loses push_back on an indexed queue
  class return_queue;
    return_t list [$];

    function void push(return_t entry);
      list.push_back(entry);
    endfunction

    function void remove(int index);
      list.delete(index);
    endfunction

    function void clear();
      list.delete();
    endfunction
  endclass

  int initial_credits [NUM_PORTS][NUM_VCS];
  int delay_min [NUM_PORTS];          // cycles from a flit to its credit
  int delay_max [NUM_PORTS];
  bit hold [NUM_PORTS];               // keep every credit back
  bit active;
  bit junk;                           // random credits, for a router in reset
  bit checking;

  int edge_count;
  int start_edge;
  int owed [NUM_PORTS][NUM_VCS];
  int free_slots [NUM_PORTS][NUM_VCS];
  int received [NUM_PORTS][NUM_VCS];
  int next_initial [NUM_PORTS];
  return_queue returns [NUM_PORTS];
  int errors;

  initial begin
    crd_valid = '0;
    crd_vc = '0;
    active = 0;
    junk = 0;
    checking = 1;
    edge_count = 0;
    start_edge = 0;
    errors = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      returns[p] = new();
      delay_min[p] = 7;
      delay_max[p] = 7;
      hold[p] = 0;
      next_initial[p] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        initial_credits[p][v] = SLOTS;
        owed[p][v] = 0;
        free_slots[p][v] = 0;
        received[p][v] = 0;
      end
    end
  end

  // Neighbours leave reset with the router and then hand out their slots
  function automatic void restart(int first_edge);
    start_edge = first_edge;
    active = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      returns[p].clear();
      hold[p] = 0;
      next_initial[p] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        owed[p][v] = initial_credits[p][v];
        free_slots[p][v] = 0;
      end
    end
  endfunction

  function automatic void stop();
    active = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      returns[p].clear();
  endfunction

  function automatic int outstanding(int port);
    int total;
    total = returns[port].list.size();
    for (int v = 0; v < NUM_VCS; v++)
      total += owed[port][v];
    return total;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    for (int p = 0; p < NUM_PORTS; p++) begin
      int give;

      if (junk) begin
        crd_valid[p] <= 1'($urandom);
        crd_vc[p] <= VB'($urandom);
        continue;
      end
      if (!active) begin
        crd_valid[p] <= 1'b0;
        continue;
      end

      // Flit in
      if (valid[p]) begin
        return_t entry;
        received[p][vc[p]]++;
        if (free_slots[p][vc[p]] <= 0) begin
          if (checking) begin
            errors++;
            $display("BENCH ERROR sink %s edge %0d: flit on VC %0d while the router held no credit for it: %032h",
                     port_name(p), edge_count, vc[p], flit[p]);
          end
        end else begin
          free_slots[p][vc[p]]--;
        end
        entry.vc = int'(vc[p]);
        entry.due = edge_count + $urandom_range(delay_max[p], delay_min[p]) - 1;
        returns[p].push(entry);
      end

      // One credit a cycle
      give = -1;
      if (edge_count >= start_edge) begin
        for (int k = 0; k < NUM_VCS && give < 0; k++) begin
          int v;
          v = (next_initial[p] + k) % NUM_VCS;
          if (owed[p][v] > 0) begin
            give = v;
            owed[p][v]--;
            next_initial[p] = (v + 1) % NUM_VCS;
          end
        end
      end
      if (give < 0 && !hold[p]) begin
        for (int i = 0; i < returns[p].list.size(); i++) begin
          if (returns[p].list[i].due <= edge_count) begin
            give = returns[p].list[i].vc;
            returns[p].remove(i);
            break;
          end
        end
      end
      if (give >= 0) begin
        crd_valid[p] <= 1'b1;
        crd_vc[p] <= VB'(give);
        free_slots[p][give]++;
      end else begin
        crd_valid[p] <= 1'b0;
      end
    end
  end

endmodule
