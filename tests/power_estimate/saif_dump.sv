// ============================================================================
// saif_dump.sv : activity file of the whole testbench run
// ============================================================================

module saif_dump;

    string saif_file;

    // Dumping starts at time zero and the simulator closes the file at
    // $finish, so the activity covers the workload from start to end.
    initial begin
        if (!$value$plusargs("saif=%s", saif_file))
            saif_file = "activity.saif";
        $dumpfile(saif_file);
        $dumpvars(0, lychee_orx_tb.dut);
    end

endmodule
