// Kernel loader mutant miter

module kernel_loader_miter (
    input wire        clk,
    input wire        rst,
    input wire        scan_en,
    input wire        krn_valid,
    input wire [63:0] krn_data,
    input wire [1:0]  release_half,
    input wire        write_grant
);

    // The .sby script exposes each copy's state registers as ports. Releases
    // are free, and grants are held to full words below.
    // original copy
    wire         original_krn_ready;
    wire [1:0]   original_loaded;
    wire         original_in_group;
    wire         original_group_done;
    wire         original_bad_k;
    wire         original_bad_n;
    wire [4:0]   original_k0;
    wire [15:0]  original_n0;
    wire [127:0] original_bias0;
    wire [63:0]  original_scale0;
    wire [19:0]  original_shift0;
    wire [4:0]   original_k1;
    wire [15:0]  original_n1;
    wire [127:0] original_bias1;
    wire [63:0]  original_scale1;
    wire [19:0]  original_shift1;
    wire         original_write_request;
    wire [7:0]   original_write_address;
    wire [255:0] original_write_data;
    wire         original_state;
    wire         original_half;
    wire [18:0]  original_control;

    kernel_loader original_loader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .krn_valid    (krn_valid),
        .krn_ready    (original_krn_ready),
        .krn_data     (krn_data),
        .release_half (release_half),
        .loaded       (original_loaded),
        .in_group     (original_in_group),
        .group_done   (original_group_done),
        .bad_k        (original_bad_k),
        .bad_n        (original_bad_n),
        .k0           (original_k0),
        .n0           (original_n0),
        .bias0        (original_bias0),
        .scale0       (original_scale0),
        .shift0       (original_shift0),
        .k1           (original_k1),
        .n1           (original_n1),
        .bias1        (original_bias1),
        .scale1       (original_scale1),
        .shift1       (original_shift1),
        .write_request(original_write_request),
        .write_address(original_write_address),
        .write_data   (original_write_data),
        .write_grant  (write_grant),
        .state        (original_state),
        .half         (original_half),
        .beat         (original_control[2:0]),
        .k_bad        (original_control[3]),
        .n_bad        (original_control[4]),
        .k            (original_control[9:5]),
        .segment      (original_control[11:10]),
        .column       (original_control[16:12]),
        .word_full    (original_control[17]),
        .word_written (original_control[18])
    );

    // mutated copy
    wire         mutant_krn_ready;
    wire [1:0]   mutant_loaded;
    wire         mutant_in_group;
    wire         mutant_group_done;
    wire         mutant_bad_k;
    wire         mutant_bad_n;
    wire [4:0]   mutant_k0;
    wire [15:0]  mutant_n0;
    wire [127:0] mutant_bias0;
    wire [63:0]  mutant_scale0;
    wire [19:0]  mutant_shift0;
    wire [4:0]   mutant_k1;
    wire [15:0]  mutant_n1;
    wire [127:0] mutant_bias1;
    wire [63:0]  mutant_scale1;
    wire [19:0]  mutant_shift1;
    wire         mutant_write_request;
    wire [7:0]   mutant_write_address;
    wire [255:0] mutant_write_data;
    wire         mutant_state;
    wire         mutant_half;
    wire [18:0]  mutant_control;

    kernel_loader_mutant mutant_loader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .krn_valid    (krn_valid),
        .krn_ready    (mutant_krn_ready),
        .krn_data     (krn_data),
        .release_half (release_half),
        .loaded       (mutant_loaded),
        .in_group     (mutant_in_group),
        .group_done   (mutant_group_done),
        .bad_k        (mutant_bad_k),
        .bad_n        (mutant_bad_n),
        .k0           (mutant_k0),
        .n0           (mutant_n0),
        .bias0        (mutant_bias0),
        .scale0       (mutant_scale0),
        .shift0       (mutant_shift0),
        .k1           (mutant_k1),
        .n1           (mutant_n1),
        .bias1        (mutant_bias1),
        .scale1       (mutant_scale1),
        .shift1       (mutant_shift1),
        .write_request(mutant_write_request),
        .write_address(mutant_write_address),
        .write_data   (mutant_write_data),
        .write_grant  (write_grant),
        .state        (mutant_state),
        .half         (mutant_half),
        .beat         (mutant_control[2:0]),
        .k_bad        (mutant_control[3]),
        .n_bad        (mutant_control[4]),
        .k            (mutant_control[9:5]),
        .segment      (mutant_control[11:10]),
        .column       (mutant_control[16:12]),
        .word_full    (mutant_control[17]),
        .word_written (mutant_control[18])
    );

    // count the first cycles
    reg cycle = 1'b0;

    always @(posedge clk) begin
        cycle <= 1'b1;
    end

    // Start with a reset, and give the registers that the reset leaves
    // unknown one value in both copies.
    always @(*) begin
        if (!cycle) begin
            assume(rst);
            assume(original_k0 == mutant_k0);
            assume(original_n0 == mutant_n0);
            assume(original_bias0 == mutant_bias0);
            assume(original_scale0 == mutant_scale0);
            assume(original_shift0 == mutant_shift0);
            assume(original_k1 == mutant_k1);
            assume(original_n1 == mutant_n1);
            assume(original_bias1 == mutant_bias1);
            assume(original_scale1 == mutant_scale1);
            assume(original_shift1 == mutant_shift1);
            assume(original_write_data == mutant_write_data);
        end
    end

    // The sequencer grants a kernel store write only to a full word.
    always @(*) begin
        assume(!write_grant || original_write_request);
    end

    // Assert that both copies keep one state, and that a full word waits
    // only in the word phase.
    always @(*) begin
        if (cycle) begin
            assert(original_state || !original_control[17]);
            assert(original_state == mutant_state);
            assert(original_half == mutant_half);
            assert(original_control == mutant_control);
        end
    end

    // compare every output but the half-1 shift in every cycle
    always @(*) begin
        if (cycle) begin
            assert(original_krn_ready == mutant_krn_ready);
            assert(original_loaded == mutant_loaded);
            assert(original_in_group == mutant_in_group);
            assert(original_group_done == mutant_group_done);
            assert(original_bad_k == mutant_bad_k);
            assert(original_bad_n == mutant_bad_n);
            assert(original_k0 == mutant_k0);
            assert(original_n0 == mutant_n0);
            assert(original_bias0 == mutant_bias0);
            assert(original_scale0 == mutant_scale0);
            assert(original_shift0 == mutant_shift0);
            assert(original_k1 == mutant_k1);
            assert(original_n1 == mutant_n1);
            assert(original_bias1 == mutant_bias1);
            assert(original_scale1 == mutant_scale1);
            assert(original_shift1[14:0] == mutant_shift1[14:0]);
            assert(original_write_request == mutant_write_request);
            assert(original_write_address == mutant_write_address);
            assert(original_write_data == mutant_write_data);
        end
    end

    // Assert that the two half-1 shifts differ only while half 1 is free
    // and its descriptor is not complete.
    always @(*) begin
        if (cycle && (original_loaded[1] || (original_state && original_half))) begin
            assert(original_shift1 == mutant_shift1);
        end
    end

endmodule
