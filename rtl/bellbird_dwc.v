// Bellbird-DWC depthwise convolution engine

module bellbird_dwc #(
    parameter H = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        act_valid,
    output wire        act_ready,
    input  wire [31:0] act_data,
    input  wire        krn_valid,
    output wire        krn_ready,
    input  wire [63:0] krn_data,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Chains are stitched in the layout flow.
    assign scan_out = 16'd0;

    // resets
    wire rst;
    wire rst_port;
    wire rst_reg;

    reset_sync u_core_reset (
        .clk     (clk),
        .rst_n_in(rst_n),
        .rst     (rst)
    );

    reset_sync u_port_reset (
        .clk     (clk),
        .rst_n_in(reg_rst_n),
        .rst     (rst_port)
    );

    reset_sync u_reg_reset (
        .clk     (reg_clk),
        .rst_n_in(reg_rst_n),
        .rst     (rst_reg)
    );

    // activation input
    wire        input_valid;
    wire        input_pop;
    wire [31:0] input_data;
    wire        input_empty = ~input_valid;

    act_fifo #(
        .DEPTH(4)
    ) u_act_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push_valid(act_valid),
        .push_ready(act_ready),
        .push_data (act_data),
        .pop_valid (input_valid),
        .pop       (input_pop),
        .pop_data  (input_data)
    );

    // kernel input
    wire [1:0]   release_half;
    wire [1:0]   loaded;
    wire         in_group;
    wire         group_done;
    wire         bad_k;
    wire         bad_n;
    wire [4:0]   k0, k1;
    wire [15:0]  n0, n1;
    wire [127:0] bias0, bias1;
    wire [63:0]  scale0, scale1;
    wire [19:0]  shift0, shift1;
    wire         kernel_write_request;
    wire         kernel_write_grant;
    wire [7:0]   kernel_write_address;
    wire [255:0] kernel_write_data;

    kernel_loader u_kernel_loader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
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
        .write_request(kernel_write_request),
        .write_address(kernel_write_address),
        .write_data   (kernel_write_data),
        .write_grant  (kernel_write_grant)
    );

    // sequencer
    wire         hold;
    wire         result_pop;
    wire         lb_read;
    wire [7:0]   lb_slot_valid;
    wire         lb_column_valid;
    wire [2:0]   lb_rotation;
    wire [1:0]   lb_block;
    wire [5:0]   lb_column;
    wire         lb_write;
    wire [4:0]   lb_write_row;
    wire [5:0]   lb_write_column;
    wire         ks_read;
    wire [7:0]   ks_address;
    wire         capture_valid;
    wire         valid1;
    wire [7:0]   mask1;
    wire [2:0]   rotation1;
    wire [H-1:0] active1;
    wire [H-1:0] first1;
    wire [H-1:0] last1;
    wire [H-1:0] keep1;
    wire         frame_end1;
    wire         half1;
    wire         frame_active;
    wire [4:0]   group_k;
    wire [15:0]  group_n;

    sequencer #(
        .H      (H),
        .CREDITS(16),
        .STEALS (128)
    ) u_sequencer (
        .clk                 (clk),
        .rst                 (rst),
        .hold                (hold),
        .loaded              (loaded),
        .k0                  (k0),
        .n0                  (n0),
        .k1                  (k1),
        .n1                  (n1),
        .release_half        (release_half),
        .input_valid         (input_valid),
        .input_pop           (input_pop),
        .result_pop          (result_pop),
        .kernel_write_request(kernel_write_request),
        .kernel_write_grant  (kernel_write_grant),
        .lb_read             (lb_read),
        .lb_slot_valid       (lb_slot_valid),
        .lb_column_valid     (lb_column_valid),
        .lb_rotation         (lb_rotation),
        .lb_block            (lb_block),
        .lb_column           (lb_column),
        .lb_write            (lb_write),
        .lb_write_row        (lb_write_row),
        .lb_write_column     (lb_write_column),
        .ks_read             (ks_read),
        .ks_address          (ks_address),
        .capture_valid       (capture_valid),
        .valid1              (valid1),
        .mask1               (mask1),
        .rotation1           (rotation1),
        .active1             (active1),
        .first1              (first1),
        .last1               (last1),
        .keep1               (keep1),
        .frame_end1          (frame_end1),
        .half1               (half1),
        .frame_active        (frame_active),
        .group_k             (group_k),
        .group_n             (group_n)
    );

    // line buffer
    wire [255:0] segment;

    linebuf u_linebuf (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .read          (lb_read),
        .slot_valid    (lb_slot_valid),
        .column_valid  (lb_column_valid),
        .rotation      (lb_rotation),
        .block         (lb_block),
        .column        (lb_column),
        .write         (lb_write),
        .write_row     (lb_write_row),
        .write_column  (lb_write_column),
        .write_data    (input_data),
        .capture       (capture_valid),
        .shift         (valid1),
        .shift_mask    (mask1),
        .shift_rotation(rotation1),
        .segment       (segment)
    );

    // kernel store
    wire [255:0] kernel_word;

    kernel_store u_kernel_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read         (ks_read),
        .read_address (ks_address),
        .write        (kernel_write_grant),
        .write_address(kernel_write_address),
        .write_data   (kernel_write_data),
        .capture      (capture_valid),
        .word         (kernel_word)
    );

    // MAC array
    wire [H-1:0]     finished;
    wire [128*H-1:0] acc;
    wire             pass_half;
    wire             frame_end;

    mac_array #(
        .H(H)
    ) u_mac_array (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .kernel_word    (kernel_word),
        .segment        (segment),
        .valid1         (valid1),
        .active1        (active1),
        .first1         (first1),
        .last1          (last1),
        .keep1          (keep1),
        .frame_end1     (frame_end1),
        .half1          (half1),
        .finished       (finished),
        .acc            (acc),
        .pass_half      (pass_half),
        .frame_end      (frame_end)
    );

    // requantizer
    wire        out_valid;
    wire [31:0] out_data;

    requant #(
        .H(H)
    ) u_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .finished       (finished),
        .acc            (acc),
        .pass_half      (pass_half),
        .frame_end      (frame_end),
        .bias0          (bias0),
        .scale0         (scale0),
        .shift0         (shift0),
        .bias1          (bias1),
        .scale1         (scale1),
        .shift1         (shift1),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .release_half   (release_half)
    );

    // result output
    wire result_empty;

    result_fifo #(
        .DEPTH(16)
    ) u_result_fifo (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .push     (out_valid),
        .push_data(out_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data (res_data),
        .pop      (result_pop),
        .empty    (result_empty)
    );

    // register crossing
    wire        request_toggle;
    wire        hold_we;
    wire [5:0]  hold_addr;
    wire [31:0] hold_wdata;
    wire        ack_toggle;
    wire [31:0] core_rdata;

    reg_port u_reg_port (
        .reg_clk       (reg_clk),
        .rst           (rst_reg),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request_toggle(request_toggle),
        .hold_we       (hold_we),
        .hold_addr     (hold_addr),
        .hold_wdata    (hold_wdata),
        .ack_toggle    (ack_toggle),
        .core_rdata    (core_rdata)
    );

    reg_file #(
        .H(H)
    ) u_reg_file (
        .clk           (clk),
        .rst           (rst),
        .rst_port      (rst_port),
        .request_toggle(request_toggle),
        .hold_we       (hold_we),
        .hold_addr     (hold_addr),
        .hold_wdata    (hold_wdata),
        .ack_toggle    (ack_toggle),
        .rdata         (core_rdata),
        .hold          (hold),
        .loaded        (loaded),
        .frame_active  (frame_active),
        .input_empty   (input_empty),
        .result_empty  (result_empty),
        .in_group      (in_group),
        .bad_k         (bad_k),
        .bad_n         (bad_n),
        .frame_done    (|release_half),
        .result_pop    (result_pop),
        .group_done    (group_done),
        .group_k       (group_k),
        .group_n       (group_n)
    );

endmodule
