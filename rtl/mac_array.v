// MAC array

module mac_array #(
    parameter H = 2
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,
    input  wire [255:0]   kernel_word,
    input  wire [255:0]   segment,
    input  wire           valid1,
    input  wire [H-1:0]   active1,
    input  wire [H-1:0]   first1,
    input  wire [H-1:0]   last1,
    input  wire [H-1:0]   keep1,
    input  wire           frame_end1,
    input  wire           half1,
    output wire [H-1:0]   finished,
    output wire [128*H-1:0] acc,
    output wire           pass_half,
    output wire           frame_end
);

    // flags, stages 2 to 6
    reg           valid2, valid3, valid4, valid5;
    reg [H-1:0]   active2, active3, active4, active5;
    reg [H-1:0]   first2, first3, first4, first5;
    reg [H-1:0]   last2, last3, last4, last5, done6;
    reg [H-1:0]   keep2, keep3, keep4, keep5, keep6;
    reg           frame_end2, frame_end3, frame_end4, frame_end5, frame_end6;
    reg           half2, half3, half4, half5, half6;

    always @(posedge clk) begin
        if (rst) begin
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            done6  <= {H{1'b0}};
        end else begin
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            done6  <= {H{valid5}} & active5 & last5;
        end
    end

    always @(posedge clk) begin
        active2    <= active1;
        active3    <= active2;
        active4    <= active3;
        active5    <= active4;
        first2     <= first1;
        first3     <= first2;
        first4     <= first3;
        first5     <= first4;
        last2      <= last1;
        last3      <= last2;
        last4      <= last3;
        last5      <= last4;
        keep2      <= keep1;
        keep3      <= keep2;
        keep4      <= keep3;
        keep5      <= keep4;
        keep6      <= keep5;
        frame_end2 <= frame_end1;
        frame_end3 <= frame_end2;
        frame_end4 <= frame_end3;
        frame_end5 <= frame_end4;
        frame_end6 <= frame_end5;
        half2      <= half1;
        half3      <= half2;
        half4      <= half3;
        half5      <= half4;
        half6      <= half5;
    end

    // stage clocks
    wire distribute_clk;
    wire delay_clk;

    clock_gate u_distribute_gate (
        .clk        (clk),
        .enable     (valid1 | rst),
        .test_enable(scan_en),
        .gclk       (distribute_clk)
    );

    // distribute the kernel word
    reg [255:0] distribution;

    always @(posedge distribute_clk) begin
        distribution <= kernel_word;
    end

    // Lane h applies the word read h reads earlier, so the delay line moves
    // only with valid reads.
    wire [256*H-1:0] lane_weight;

    assign lane_weight[255:0] = distribution;

    generate
        if (H > 1) begin : delay
            reg [255:0] line [1:H-1];

            clock_gate u_delay_gate (
                .clk        (clk),
                .enable     (valid2 | rst),
                .test_enable(scan_en),
                .gclk       (delay_clk)
            );

            genvar tap;

            for (tap = 1; tap < H; tap = tap + 1) begin : stage
                always @(posedge delay_clk) begin
                    line[tap] <= lane_weight[256*(tap-1) +: 256];
                end

                assign lane_weight[256*tap +: 256] = line[tap];
            end
        end
    endgenerate

    // lanes and channels

    genvar lane;
    genvar channel;

    generate
        for (lane = 0; lane < H; lane = lane + 1) begin : lanes
            for (channel = 0; channel < 4; channel = channel + 1) begin : channels
                wire [63:0] activation;
                wire [63:0] weight;

                genvar row;

                for (row = 0; row < 8; row = row + 1) begin : rows
                    assign activation[8*row +: 8] = segment[32*row + 8*channel +: 8];
                    assign weight[8*row +: 8]     = lane_weight[256*lane + 32*row + 8*channel +: 8];
                end

                mac_channel u_channel (
                    .clk              (clk),
                    .rst              (rst),
                    .scan_en          (scan_en),
                    .product_enable   (valid2),
                    .sum_enable       (valid3),
                    .tree_enable      (valid4),
                    .accumulate_enable(valid5 & active5[lane]),
                    .load             (first5[lane]),
                    .activation       (activation),
                    .weight           (weight),
                    .acc              (acc[128*lane + 32*channel +: 32])
                );
            end
        end
    endgenerate

    // The requantizer's column slots take each lane the cycle after its
    // last update.
    assign finished  = done6 & keep6;
    assign pass_half = half6;
    assign frame_end = frame_end6;

endmodule
