module gaillardia_rtr_tb_sender
  import gaillardia_rtr_code_pkg::*;
(
  input  logic clk,
  input  logic [NUM_PORTS-1:0] crd_valid,
  input  logic [NUM_PORTS-1:0][VB-1:0] crd_vc,
  output logic [NUM_PORTS-1:0] valid,
  output logic [NUM_PORTS-1:0][VB-1:0] vc,
  output logic [NUM_PORTS-1:0][127:0] flit
);

  typedef struct {
    int vc;
    logic [127:0] flit;
  } item_t;

  // Arrays of queues are avoided because Verilator loses push_back on an indexed queue
  class item_queue;
    item_t list [$];

    function void push(item_t item);
      list.push_back(item);
    endfunction

    function void remove(int index);
      list.delete(index);
    endfunction

    function void clear();
      list.delete();
    endfunction
  endclass

  item_queue items [NUM_PORTS];
  int credit [NUM_PORTS][NUM_VCS];
  int interleave [NUM_PORTS];     // 0 push order, 1 oldest flit with a credit, 2 a random VC with a credit
  int idle_percent [NUM_PORTS];
  bit in_reset;
  bit junk;                       // random flits on every port, credits or not

  initial begin
    valid = '0;
    vc = '0;
    flit = '0;
    in_reset = 1;
    junk = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      items[p] = new();
      interleave[p] = 1;
      idle_percent[p] = 0;
      for (int v = 0; v < NUM_VCS; v++)
        credit[p][v] = 0;
    end
  end

  function automatic void push(int port, int vc_index, logic [127:0] value);
    item_t item;
    item.vc = vc_index;
    item.flit = value;
    items[port].push(item);
  endfunction

  function automatic void flush();
    for (int p = 0; p < NUM_PORTS; p++) begin
      items[p].clear();
      for (int v = 0; v < NUM_VCS; v++)
        credit[p][v] = 0;
    end
  endfunction

  function automatic int queued(int port);
    return items[port].list.size();
  endfunction

  function automatic int queued_on(int port, int vc_index);
    int total;
    total = 0;
    foreach (items[port].list[i])
      if (items[port].list[i].vc == vc_index)
        total++;
    return total;
  endfunction

  function automatic int choose(int port);
    bit seen [NUM_VCS];
    int seen_count;
    int options [$];
    if (items[port].list.size() == 0)
      return -1;
    if (interleave[port] == 0)
      return credit[port][items[port].list[0].vc] > 0 ? 0 : -1;
    for (int v = 0; v < NUM_VCS; v++)
      seen[v] = 0;
    seen_count = 0;
    for (int i = 0; i < items[port].list.size() && seen_count < NUM_VCS; i++) begin
      int item_vc;
      item_vc = items[port].list[i].vc;
      if (seen[item_vc])
        continue;
      seen[item_vc] = 1;
      seen_count++;
      if (credit[port][item_vc] > 0)
        options.push_back(i);
    end
    if (options.size() == 0)
      return -1;
    if (interleave[port] == 1)
      return options[0];
    return options[$urandom_range(options.size() - 1)];
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      int index;

      if (!in_reset && crd_valid[p])
        credit[p][crd_vc[p]]++;

      if (junk) begin
        valid[p] <= 1'b1;
        vc[p] <= VB'($urandom);
        flit[p] <= {$urandom, $urandom, $urandom, $urandom};
        continue;
      end

      index = -1;
      if (!in_reset && $urandom_range(99) >= idle_percent[p])
        index = choose(p);
      if (index >= 0) begin
        valid[p] <= 1'b1;
        vc[p] <= VB'(items[p].list[index].vc);
        flit[p] <= items[p].list[index].flit;
        credit[p][items[p].list[index].vc]--;
        items[p].remove(index);
      end else begin
        valid[p] <= 1'b0;
      end
    end
  end

endmodule
