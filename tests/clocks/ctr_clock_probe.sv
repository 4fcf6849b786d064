// Macro clock probe, bound into every macro wrapper, with the counts it shares.
package ctr_clock_pkg;

  localparam int MACRO_LIMIT = 64;
  localparam int KINDS       = 3;

  typedef enum int {LOOKUP = 0, CONFIG = 1, BIST = 2, NONE = 3} access_kind_t;

  localparam string KIND_NAMES [KINDS] = '{"lookup", "config", "bist"};

  int    macros = 0;
  string names [MACRO_LIMIT];
  int    widths [MACRO_LIMIT];
  int    accesses [MACRO_LIMIT][KINDS];
  int    edges [MACRO_LIMIT][KINDS];     // in cycles with an access of that kind
  int    stray_edges [MACRO_LIMIT];      // in cycles without an access
  int    missed [MACRO_LIMIT];           // accesses without an edge
  int    repeated [MACRO_LIMIT];         // accesses with more than one edge
  int    faults = 0;
  string first_fault = "";

  // CYCLE IN PROGRESS
  access_kind_t cycle_kind [MACRO_LIMIT];
  int           cycle_edges [MACRO_LIMIT];

  // The probe is named by its wrapper, from the design's top down.
  function automatic string wrapper_path(string probe);
    int from;
    int to;
    from = 0;
    to   = probe.len() - 1;
    for (int i = 0; i + 4 <= probe.len(); i++)
      if (probe.substr(i, i + 3) == "dut.") begin
        from = i;
        break;
      end
    for (int i = probe.len() - 1; i > from; i--)
      if (probe[i] == ".") begin
        to = i - 1;
        break;
      end
    return probe.substr(from, to);
  endfunction

  function automatic int register_macro(string name, int width);
    int index;
    index = macros % MACRO_LIMIT;
    names[index]       = wrapper_path(name);
    widths[index]      = width;
    stray_edges[index] = 0;
    missed[index]      = 0;
    repeated[index]    = 0;
    cycle_kind[index]  = NONE;
    cycle_edges[index] = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      accesses[index][kind] = 0;
      edges[index][kind]    = 0;
    end
    macros++;
    return index;
  endfunction

  function automatic void note_fault(string message);
    if (faults == 0)
      first_fault = message;
    faults++;
  endfunction

  // A cycle runs from one falling edge of the macro's clk to the next, so an
  // edge at the macro pin in either phase is charged to the access sampled
  // in that cycle.
  function automatic void close_cycle(int index);
    access_kind_t kind;
    int           count;
    kind  = cycle_kind[index];
    count = cycle_edges[index];
    if (kind == NONE) begin
      if (count != 0) begin
        stray_edges[index] += count;
        note_fault($sformatf("%s: %0d clock edges without an access at %0.3f ns", names[index], count,
                             $realtime));
      end
    end else begin
      edges[index][kind] += count;
      if (count == 0) begin
        missed[index]++;
        note_fault($sformatf("%s: %s access without a clock edge at %0.3f ns", names[index], KIND_NAMES[kind],
                             $realtime));
      end else if (count > 1) begin
        repeated[index]++;
        note_fault($sformatf("%s: %s access with %0d clock edges at %0.3f ns", names[index], KIND_NAMES[kind],
                             count, $realtime));
      end
    end
    cycle_kind[index]  = NONE;
    cycle_edges[index] = 0;
  endfunction

endpackage

module ctr_clock_probe #(
  parameter int WIDTH = 128
) (
  input logic clk,                      // ahead of the macro's own gate
  input logic macro_clk,
  input logic lookup_en,
  input logic cfg_en,
  input logic bist_en
);

  import ctr_clock_pkg::*;

  int index;

  initial
    index = register_macro($sformatf("%m"), WIDTH);

  // ACCESS AT THE RISING EDGE
  // The enables are sampled as the macro samples its ce_in, before the edge's
  // registers update. The order of the three follows the wrapper's select.
  always @(posedge clk) begin
    if (bist_en === 1'b1)
      cycle_kind[index] = BIST;
    else if (cfg_en === 1'b1)
      cycle_kind[index] = CONFIG;
    else if (lookup_en === 1'b1)
      cycle_kind[index] = LOOKUP;
    else
      cycle_kind[index] = NONE;
    if (cycle_kind[index] != NONE)
      accesses[index][cycle_kind[index]]++;
  end

  always @(posedge macro_clk)
    cycle_edges[index]++;

  always @(negedge clk)
    close_cycle(index);

endmodule
