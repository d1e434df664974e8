// Cell records and rate-change windows of the top-level testbench
package xbar_bench_pkg;

  import xbar_model_pkg::*;

  class cell_c;
    int id;
    int port;
    int dest;
    logic [7:0] flow;
    logic [15:0] deadline_in;
    logic [63:0] data [BEATS];
    int gap [BEATS];
    longint not_before;
    int epoch;
    longint first_edge;
    bit fresh;
    bit stamped;
    stamp_t stamp;
    longint now_abs;
    bit observed;
    logic [23:0] tag_out;
    longint depart_edge;
    longint valid_edge;
    bit alone;
    bit prompt;

    function new(int id, int port, int dest, logic [7:0] flow);
      this.id = id;
      this.port = port;
      this.dest = dest;
      this.flow = flow;
      deadline_in = 16'($urandom);
      for (int beat = 0; beat < BEATS; beat++) begin
        data[beat] = {$urandom, $urandom};
        gap[beat] = 0;
      end
      not_before = 0;
      epoch = -1;
      first_edge = -1;
      fresh = 0;
      stamped = 0;
      observed = 0;
      depart_edge = -1;
      valid_edge = -1;
      alone = 0;
      prompt = 0;
    endfunction

    function string describe();
      return $sformatf("cell %0d (in %0d, out %0d, flow %0d, first beat at edge %0d)", id, port, dest, flow,
                       first_edge);
    endfunction
  endclass

  // A rate write seen from the cells of its flow. Cells whose first beat comes
  // after the address handshake and before the write response may carry the
  // old or the new increment, because the write can merge into a cell in
  // flight; the observed deadline decides, once and for all later cells.
  typedef struct {
    longint start_edge;
    longint end_edge;
    logic [15:0] value;
  } rate_change_t;

endpackage
