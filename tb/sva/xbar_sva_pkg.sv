// Tallies shared by the bound interface checkers
package xbar_sva_pkg;

  // The checkers judge their rules with immediate assertions in blocks clocked on the rising
  // edge, and keep their own copy of the previous cycle where a rule looks one cycle ahead.
  // We avoid concurrent assertions because Verilator 5.046 can evaluate them with values
  // that the same edge's nonblocking assignments have already updated, which fires falsely
  // on a correct stream.

  // The checker files are read with the RTL by synthesis tools, which drop assertions and
  // final blocks. Code outside those stays with plain variables, because yosys-slang cannot
  // elaborate strings, queues or associative arrays there.

  // Checker kinds
  localparam int KIND_INGRESS = 0;
  localparam int KIND_TOP_EGRESS = 1;
  localparam int KIND_AXI = 2;
  localparam int KIND_TILE_EGRESS = 3;
  localparam int KIND_ROW = 4;
  localparam int KIND_CREDIT = 5;
  localparam int KIND_CHAIN = 6;
  localparam int KINDS = 7;

  // Checker instances in a full xbar_top: ingress, AXI and top egress once, and the tile
  // egress, row bus, credit and chain checkers in each of the eight tiles. A gate-level
  // simulation of the flattened top binds only the three top checkers.
  localparam int EXPECTED_TOP_CHECKERS = 3;
  localparam int EXPECTED_CHECKERS = EXPECTED_TOP_CHECKERS + 4 * 8;

  // Minimum initialization after rst_n ends: a read and a write of each of the 256 words of a
  // 1RW SRAM. in_ready and the core addresses stay closed through cycle 511 after the reset.
  localparam int INIT_MIN_CYCLES = 2 * 256;

  int bound_checkers = 0;
  int bound_count [KINDS];
  int failures = 0;

  function automatic void enroll(int kind);
    bound_checkers++;
    bound_count[kind]++;
  endfunction

  function automatic int bound(int kind);
    return bound_count[kind];
  endfunction

  // Whether the full set, or the top-level set alone, is bound
  function automatic bit all_bound();
    return bound_checkers == EXPECTED_CHECKERS;
  endfunction

  function automatic bit top_bound();
    return bound_count[KIND_INGRESS] == 1 && bound_count[KIND_TOP_EGRESS] == 1 && bound_count[KIND_AXI] == 1;
  endfunction

  function automatic void fail();
    failures++;
  endfunction

  // End of simulation
  int closed_count [KINDS];
  longint unsigned tried_total [$];
  int rule_kind [$];
  string rule_name [$];

  function automatic string kind_name(int kind);
    case (kind)
      KIND_INGRESS: return "ingress";
      KIND_TOP_EGRESS: return "top egress";
      KIND_AXI: return "AXI";
      KIND_TILE_EGRESS: return "tile egress";
      KIND_ROW: return "row bus";
      KIND_CREDIT: return "credit";
      default: return "chain";
    endcase
  endfunction

  function automatic void tally(int kind, string rule, longint unsigned tried);
    foreach (rule_name[i]) begin
      if (rule_kind[i] == kind && rule_name[i] == rule) begin
        tried_total[i] += tried;
        return;
      end
    end
    rule_kind.push_back(kind);
    rule_name.push_back(rule);
    tried_total.push_back(tried);
  endfunction

  // The last checker of a kind to finish judges the kind's totals, so a rule counts as
  // exercised when any instance of the kind tried it.
  function automatic void close(int kind);
    closed_count[kind]++;
    if (closed_count[kind] != bound_count[kind])
      return;
    foreach (rule_name[i]) begin
      if (rule_kind[i] == kind)
        $info("SVA total %s %s tried %0d", kind_name(kind), rule_name[i], tried_total[i]);
    end
    foreach (rule_name[i]) begin
      if (rule_kind[i] == kind && tried_total[i] == 0)
        $error("%s: never exercised by any %s checker", rule_name[i], kind_name(kind));
    end
  endfunction

endpackage
