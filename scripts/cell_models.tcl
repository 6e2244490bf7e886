# Simulation models of the ASAP7 cells, for our own netlist simulations
#
# The kit's combinational models serve every Vt once their names are
# changed. Its flops and clock gates need a timing check's delayed nets, so
# they are written here instead, with a small clock-to-output delay: in a
# simulation without delays, a flop behind more clock buffers would
# otherwise take its neighbour's new value.

proc write_cell_models { file } {
  set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set models [open $file w]
  foreach vt {R L SL} {
    foreach kit_file [glob $kit/asap7sc7p5t_AO_RVT_*.v $kit/asap7sc7p5t_INVBUF_RVT_*.v \
        $kit/asap7sc7p5t_OA_RVT_*.v $kit/asap7sc7p5t_SIMPLE_RVT_*.v $kit/empty.v] {
      set handle [open $kit_file]
      set text [read $handle]
      close $handle
      if { $vt != "R" } {
        regsub -all {primitive.*?endprimitive} $text {} text
        regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt text
      }
      puts $models $text
    }

    puts $models "`timescale 1ns/1ps"
    foreach size {1 2 3} {
      puts $models "module DFFHQNx${size}_ASAP7_75t_$vt (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule"
    }
    foreach size {1 2 3 4} {
      puts $models "module SDFHx${size}_ASAP7_75t_$vt (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule"
    }
    foreach size {1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC} {
      puts $models "module ICGx${size}_ASAP7_75t_$vt (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule"
    }
  }
  close $models
}
