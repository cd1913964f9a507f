// ============================================================================
// withdrawn_shape.v      netlist that instantiates the withdrawn macro
// ============================================================================

module withdrawn_shape (
    input  wire         clk,
    input  wire [7:0]   addr,
    output wire [255:0] data
);

    fakeram7_256x256 u_ram (
        .clk     (clk),
        .addr_in (addr),
        .ce_in   (1'b1),
        .we_in   (1'b0),
        .wd_in   (256'b0),
        .rd_out  (data)
    );

endmodule
