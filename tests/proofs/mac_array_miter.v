// MAC array mutant miter

module mac_array_miter (
    input wire         clk,
    input wire         rst,
    input wire         scan_en,
    input wire [255:0] kernel_word,
    input wire [255:0] segment,
    input wire         valid1,
    input wire [1:0]   active1,
    input wire [1:0]   first1,
    input wire [1:0]   last1,
    input wire [1:0]   keep1,
    input wire         frame_end1,
    input wire         half1,
    input wire [127:0] bias0,
    input wire [63:0]  scale0,
    input wire [19:0]  shift0,
    input wire [127:0] bias1,
    input wire [63:0]  scale1,
    input wire [19:0]  shift1,
    input wire [127:0] hold_sum
);

    // The MAC channels and the requantizer lanes are cut out by the .sby
    // script, so the sums and results are free and only control is compared.
    // original copy
    wire original_hold_load;
    wire original_load_half;
    wire original_hold_valid;
    wire original_hold_half;
    wire original_hold_frame_last;

    mac_array #(
        .H(2)
    ) original_array (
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
        .hold_load      (original_hold_load),
        .load_half      (original_load_half),
        .hold_valid     (original_hold_valid),
        .hold_sum       (),
        .hold_half      (original_hold_half),
        .hold_frame_last(original_hold_frame_last)
    );

    wire        original_valid;
    wire [1:0]  original_release;
    wire [127:0] original_bias;
    wire [63:0]  original_scale;
    wire [19:0]  original_shift;

    requant original_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold_load      (original_hold_load),
        .load_half      (original_load_half),
        .hold_valid     (original_hold_valid),
        .hold_sum       (hold_sum),
        .hold_half      (original_hold_half),
        .hold_frame_last(original_hold_frame_last),
        .bias0          (bias0),
        .scale0         (scale0),
        .shift0         (shift0),
        .bias1          (bias1),
        .scale1         (scale1),
        .shift1         (shift1),
        .out_valid      (original_valid),
        .out_data       (),
        .release_half   (original_release),
        .bias           (original_bias),
        .scale          (original_scale),
        .shift          (original_shift)
    );

    // mutated copy
    wire mutant_hold_load;
    wire mutant_load_half;
    wire mutant_hold_valid;
    wire mutant_hold_half;
    wire mutant_hold_frame_last;

    mac_array_mutant #(
        .H(2)
    ) mutant_array (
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
        .hold_load      (mutant_hold_load),
        .load_half      (mutant_load_half),
        .hold_valid     (mutant_hold_valid),
        .hold_sum       (),
        .hold_half      (mutant_hold_half),
        .hold_frame_last(mutant_hold_frame_last)
    );

    wire        mutant_valid;
    wire [1:0]  mutant_release;
    wire [127:0] mutant_bias;
    wire [63:0]  mutant_scale;
    wire [19:0]  mutant_shift;

    requant mutant_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold_load      (mutant_hold_load),
        .load_half      (mutant_load_half),
        .hold_valid     (mutant_hold_valid),
        .hold_sum       (hold_sum),
        .hold_half      (mutant_hold_half),
        .hold_frame_last(mutant_hold_frame_last),
        .bias0          (bias0),
        .scale0         (scale0),
        .shift0         (shift0),
        .bias1          (bias1),
        .scale1         (scale1),
        .shift1         (shift1),
        .out_valid      (mutant_valid),
        .out_data       (),
        .release_half   (mutant_release),
        .bias           (mutant_bias),
        .scale          (mutant_scale),
        .shift          (mutant_shift)
    );

    // count the first cycles
    reg cycle = 1'b0;

    always @(posedge clk) begin
        cycle <= 1'b1;
    end

    // start with a reset
    always @(*) begin
        if (!cycle) begin
            assume(rst);
        end
    end

    // The lanes read the descriptor select only in a cycle with a valid
    // sum, so the select is compared in those cycles alone.
    always @(*) begin
        if (cycle) begin
            assert(original_hold_valid == mutant_hold_valid);
            assert(original_hold_frame_last == mutant_hold_frame_last);
            assert(!original_hold_load || original_load_half == mutant_load_half);
            assert(!original_hold_valid || original_hold_half == mutant_hold_half);
            assert(!original_hold_valid || original_bias == mutant_bias);
            assert(!original_hold_valid || original_scale == mutant_scale);
            assert(!original_hold_valid || original_shift == mutant_shift);
            assert(original_valid == mutant_valid);
            assert(original_release == mutant_release);
        end
    end

endmodule
