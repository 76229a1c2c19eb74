// Kernel write data hold

module write_data_hold (
    input wire         clk,
    input wire         rst,
    input wire         krn_valid,
    input wire [63:0]  krn_data,
    input wire [1:0]   release_half,
    input wire         write_grant,
    input wire         read,
    input wire [7:0]   read_address,
    input wire         capture
);

    // Reset acts in the first cycle only. Scan stays off, or on throughout
    // in the shift task.
`ifdef SHIFT
    localparam TEST = 1'b1;
`else
    localparam TEST = 1'b0;
`endif

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume (rst == ~started);
    end

    wire         krn_ready;
    wire [1:0]   loaded;
    wire         in_group;
    wire         group_done;
    wire         bad_k;
    wire         bad_n;
    wire [4:0]   k0;
    wire [15:0]  n0;
    wire [127:0] bias0;
    wire [63:0]  scale0;
    wire [19:0]  shift0;
    wire [4:0]   k1;
    wire [15:0]  n1;
    wire [127:0] bias1;
    wire [63:0]  scale1;
    wire [19:0]  shift1;
    wire         write_request;
    wire [7:0]   write_address;
    wire [255:0] write_data;
    wire [255:0] word;

    kernel_loader u_kernel_loader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (TEST),
        .krn_valid    (krn_valid),
        .krn_ready    (krn_ready),
        .krn_data     (krn_data),
        .release_half (release_half),
        .loaded       (loaded),
        .in_group     (in_group),
        .group_done   (group_done),
        .bad_k        (bad_k),
        .bad_n        (bad_n),
        .k0           (k0),
        .n0           (n0),
        .bias0        (bias0),
        .scale0       (scale0),
        .shift0       (shift0),
        .k1           (k1),
        .n1           (n1),
        .bias1        (bias1),
        .scale1       (scale1),
        .shift1       (shift1),
        .write_request(write_request),
        .write_address(write_address),
        .write_data   (write_data),
        .write_grant  (write_grant)
    );

    // Grants are free: the property must hold for any sequencer.
    kernel_store u_kernel_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (TEST),
        .test_mode    (TEST),
        .read         (read),
        .read_address (read_address),
        .write        (write_grant),
        .write_address(write_address),
        .write_data   (write_data),
        .capture      (capture),
        .word         (word)
    );

endmodule
