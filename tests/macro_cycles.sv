`timescale 1ns/1ps

// Clock cycles of the row buffers' macros per survivor, counted over a bench run.
package macro_cycles_totals;
  longint row_buffer_cycles;
  longint survivors;
endpackage

module row_buffer_macro_counter (
  input logic clk,
  input logic ce
);
  always @(posedge clk)
    if (ce === 1'b1)
      macro_cycles_totals::row_buffer_cycles++;
endmodule

module survivor_counter (
  input logic clk,
  input logic start
);
  always @(posedge clk)
    if (start === 1'b1)
      macro_cycles_totals::survivors++;
endmodule

// Release 1.2.1 has four 256x64 row buffer macros, the wide derivative two 256x128s; a
// bind to a master that the netlist does not use binds nothing.
bind fakeram_256x64 row_buffer_macro_counter u_macro_cycles (.clk(clk), .ce(ce_in));
bind fakeram_256x128 row_buffer_macro_counter u_macro_cycles (.clk(clk), .ce(ce_in));
bind up_engine survivor_counter u_survivors (.clk(clk), .start(start_pass));

module macro_cycles;
  final begin
    if (macro_cycles_totals::survivors == 0)
      $display("MACRO CYCLES FAIL: no survivor in the run");
    else
      $display("MACRO CYCLES %0d row buffer macro cycles, %0d survivors, %.1f per survivor",
               macro_cycles_totals::row_buffer_cycles, macro_cycles_totals::survivors,
               real'(macro_cycles_totals::row_buffer_cycles) / macro_cycles_totals::survivors);
  end
endmodule
