// Workload activity of a netlist: the locked testbench as it stands, with its design traced to a SAIF file
`timescale 1ns/1ps

module power_trace_tb;

    renderer_tb bench ();

    string trace_file;

    initial begin
        if (!$value$plusargs("trace=%s", trace_file)) begin
            trace_file = "activity.saif";
        end
        $dumpfile(trace_file);
        $dumpvars(0, bench.dut);
    end

endmodule
