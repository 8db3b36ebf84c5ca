// Writes the coverage counters when the testbench model is finalized.
module coverage_dump;

    import "DPI-C" context function void coverage_write();

    final coverage_write();

endmodule

bind tb_top coverage_dump coverage_dump ();
