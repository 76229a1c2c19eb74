// Kernel store SRAM with a write data hold check

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    reg [1:0]   age = 2'd0;
    reg         wrote;
    reg [255:0] written;

    // Record each edge that writes and the data that it takes, from the
    // edge after the reset cycle, when the port registers are known.
    always @(posedge clk) begin
        age     <= (age == 2'd2) ? age : age + 2'd1;
        wrote   <= ce_in & we_in;
        written <= wd_in;
    end

`ifdef SHIFT
    // In shift the macro is never enabled.
    always @(*) begin
        if (age == 2'd2) begin
            assert (!ce_in);
        end
    end
`else
    // The data must not change on the write edge itself.
    always @(*) begin
        if (age == 2'd2 && wrote) begin
            assert (wd_in == written);
        end
    end
`endif

    assign rd_out = 256'd0;

endmodule
