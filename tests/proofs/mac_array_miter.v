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

    wire         original_hold_load;
    wire         mutant_hold_load;
    wire         load_half;
    wire         hold_valid;
    wire         hold_half;
    wire         hold_frame_last;

    // The sums enter as a free input, because the mutation never reaches
    // them. That leaves the multipliers out of the proof.
    // original MAC array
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
        .load_half      (load_half),
        .hold_valid     (hold_valid),
        .hold_sum       (),
        .hold_half      (hold_half),
        .hold_frame_last(hold_frame_last)
    );

    // The mutation changes only the hold_load assignment, so every other
    // output of the mutated array is taken from the original array.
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
        .load_half      (),
        .hold_valid     (),
        .hold_sum       (),
        .hold_half      (),
        .hold_frame_last()
    );

    // requantizer of each copy
    wire        original_valid;
    wire [31:0] original_data;
    wire [1:0]  original_release;
    wire        mutant_valid;
    wire [31:0] mutant_data;
    wire [1:0]  mutant_release;

    wire [211:0] original_select;
    wire [3:0]   original_stage_valid;
    wire [4:0]   original_last;
    wire [4:0]   original_half;
    wire [215:0] original_sum;
    wire [627:0] original_product;
    wire [355:0] original_pair;
    wire [219:0] original_round;
    wire [211:0] mutant_select;
    wire [3:0]   mutant_stage_valid;
    wire [4:0]   mutant_last;
    wire [4:0]   mutant_half;
    wire [215:0] mutant_sum;
    wire [627:0] mutant_product;
    wire [355:0] mutant_pair;
    wire [219:0] mutant_round;

    requant original_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold_load      (original_hold_load),
        .load_half      (load_half),
        .hold_valid     (hold_valid),
        .hold_sum       (hold_sum),
        .hold_half      (hold_half),
        .hold_frame_last(hold_frame_last),
        .bias0          (bias0),
        .scale0         (scale0),
        .shift0         (shift0),
        .bias1          (bias1),
        .scale1         (scale1),
        .shift1         (shift1),
        .out_valid      (original_valid),
        .out_data       (original_data),
        .release_half   (original_release),
        .bias           (original_select[127:0]),
        .scale          (original_select[191:128]),
        .shift          (original_select[211:192]),
        .valid_sum      (original_stage_valid[0]),
        .valid_product  (original_stage_valid[1]),
        .valid_pair     (original_stage_valid[2]),
        .valid_round    (original_stage_valid[3]),
        .last_sum       (original_last[0]),
        .half_sum       (original_half[0]),
        .last_product   (original_last[1]),
        .half_product   (original_half[1]),
        .last_pair      (original_last[2]),
        .half_pair      (original_half[2]),
        .last_round     (original_last[3]),
        .half_round     (original_half[3]),
        .out_last       (original_last[4]),
        .out_half       (original_half[4]),
        .\lanes[0].u_lane.biased (original_sum[32:0]),
        .\lanes[0].u_lane.scale_q (original_sum[48:33]),
        .\lanes[0].u_lane.shift_q (original_sum[53:49]),
        .\lanes[1].u_lane.biased (original_sum[86:54]),
        .\lanes[1].u_lane.scale_q (original_sum[102:87]),
        .\lanes[1].u_lane.shift_q (original_sum[107:103]),
        .\lanes[2].u_lane.biased (original_sum[140:108]),
        .\lanes[2].u_lane.scale_q (original_sum[156:141]),
        .\lanes[2].u_lane.shift_q (original_sum[161:157]),
        .\lanes[3].u_lane.biased (original_sum[194:162]),
        .\lanes[3].u_lane.scale_q (original_sum[210:195]),
        .\lanes[3].u_lane.shift_q (original_sum[215:211]),
        .\lanes[0].u_lane.nibble_product[0] (original_product[37:0]),
        .\lanes[0].u_lane.nibble_product[1] (original_product[75:38]),
        .\lanes[0].u_lane.nibble_product[2] (original_product[113:76]),
        .\lanes[0].u_lane.nibble_product[3] (original_product[151:114]),
        .\lanes[0].u_lane.shift_p (original_product[156:152]),
        .\lanes[1].u_lane.nibble_product[0] (original_product[194:157]),
        .\lanes[1].u_lane.nibble_product[1] (original_product[232:195]),
        .\lanes[1].u_lane.nibble_product[2] (original_product[270:233]),
        .\lanes[1].u_lane.nibble_product[3] (original_product[308:271]),
        .\lanes[1].u_lane.shift_p (original_product[313:309]),
        .\lanes[2].u_lane.nibble_product[0] (original_product[351:314]),
        .\lanes[2].u_lane.nibble_product[1] (original_product[389:352]),
        .\lanes[2].u_lane.nibble_product[2] (original_product[427:390]),
        .\lanes[2].u_lane.nibble_product[3] (original_product[465:428]),
        .\lanes[2].u_lane.shift_p (original_product[470:466]),
        .\lanes[3].u_lane.nibble_product[0] (original_product[508:471]),
        .\lanes[3].u_lane.nibble_product[1] (original_product[546:509]),
        .\lanes[3].u_lane.nibble_product[2] (original_product[584:547]),
        .\lanes[3].u_lane.nibble_product[3] (original_product[622:585]),
        .\lanes[3].u_lane.shift_p (original_product[627:623]),
        .\lanes[0].u_lane.low_pair (original_pair[41:0]),
        .\lanes[0].u_lane.high_pair (original_pair[83:42]),
        .\lanes[0].u_lane.shift_s (original_pair[88:84]),
        .\lanes[1].u_lane.low_pair (original_pair[130:89]),
        .\lanes[1].u_lane.high_pair (original_pair[172:131]),
        .\lanes[1].u_lane.shift_s (original_pair[177:173]),
        .\lanes[2].u_lane.low_pair (original_pair[219:178]),
        .\lanes[2].u_lane.high_pair (original_pair[261:220]),
        .\lanes[2].u_lane.shift_s (original_pair[266:262]),
        .\lanes[3].u_lane.low_pair (original_pair[308:267]),
        .\lanes[3].u_lane.high_pair (original_pair[350:309]),
        .\lanes[3].u_lane.shift_s (original_pair[355:351]),
        .\lanes[0].u_lane.rounded (original_round[49:0]),
        .\lanes[0].u_lane.shift_r (original_round[54:50]),
        .\lanes[1].u_lane.rounded (original_round[104:55]),
        .\lanes[1].u_lane.shift_r (original_round[109:105]),
        .\lanes[2].u_lane.rounded (original_round[159:110]),
        .\lanes[2].u_lane.shift_r (original_round[164:160]),
        .\lanes[3].u_lane.rounded (original_round[214:165]),
        .\lanes[3].u_lane.shift_r (original_round[219:215])
    );

    requant mutant_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold_load      (mutant_hold_load),
        .load_half      (load_half),
        .hold_valid     (hold_valid),
        .hold_sum       (hold_sum),
        .hold_half      (hold_half),
        .hold_frame_last(hold_frame_last),
        .bias0          (bias0),
        .scale0         (scale0),
        .shift0         (shift0),
        .bias1          (bias1),
        .scale1         (scale1),
        .shift1         (shift1),
        .out_valid      (mutant_valid),
        .out_data       (mutant_data),
        .release_half   (mutant_release),
        .bias           (mutant_select[127:0]),
        .scale          (mutant_select[191:128]),
        .shift          (mutant_select[211:192]),
        .valid_sum      (mutant_stage_valid[0]),
        .valid_product  (mutant_stage_valid[1]),
        .valid_pair     (mutant_stage_valid[2]),
        .valid_round    (mutant_stage_valid[3]),
        .last_sum       (mutant_last[0]),
        .half_sum       (mutant_half[0]),
        .last_product   (mutant_last[1]),
        .half_product   (mutant_half[1]),
        .last_pair      (mutant_last[2]),
        .half_pair      (mutant_half[2]),
        .last_round     (mutant_last[3]),
        .half_round     (mutant_half[3]),
        .out_last       (mutant_last[4]),
        .out_half       (mutant_half[4]),
        .\lanes[0].u_lane.biased (mutant_sum[32:0]),
        .\lanes[0].u_lane.scale_q (mutant_sum[48:33]),
        .\lanes[0].u_lane.shift_q (mutant_sum[53:49]),
        .\lanes[1].u_lane.biased (mutant_sum[86:54]),
        .\lanes[1].u_lane.scale_q (mutant_sum[102:87]),
        .\lanes[1].u_lane.shift_q (mutant_sum[107:103]),
        .\lanes[2].u_lane.biased (mutant_sum[140:108]),
        .\lanes[2].u_lane.scale_q (mutant_sum[156:141]),
        .\lanes[2].u_lane.shift_q (mutant_sum[161:157]),
        .\lanes[3].u_lane.biased (mutant_sum[194:162]),
        .\lanes[3].u_lane.scale_q (mutant_sum[210:195]),
        .\lanes[3].u_lane.shift_q (mutant_sum[215:211]),
        .\lanes[0].u_lane.nibble_product[0] (mutant_product[37:0]),
        .\lanes[0].u_lane.nibble_product[1] (mutant_product[75:38]),
        .\lanes[0].u_lane.nibble_product[2] (mutant_product[113:76]),
        .\lanes[0].u_lane.nibble_product[3] (mutant_product[151:114]),
        .\lanes[0].u_lane.shift_p (mutant_product[156:152]),
        .\lanes[1].u_lane.nibble_product[0] (mutant_product[194:157]),
        .\lanes[1].u_lane.nibble_product[1] (mutant_product[232:195]),
        .\lanes[1].u_lane.nibble_product[2] (mutant_product[270:233]),
        .\lanes[1].u_lane.nibble_product[3] (mutant_product[308:271]),
        .\lanes[1].u_lane.shift_p (mutant_product[313:309]),
        .\lanes[2].u_lane.nibble_product[0] (mutant_product[351:314]),
        .\lanes[2].u_lane.nibble_product[1] (mutant_product[389:352]),
        .\lanes[2].u_lane.nibble_product[2] (mutant_product[427:390]),
        .\lanes[2].u_lane.nibble_product[3] (mutant_product[465:428]),
        .\lanes[2].u_lane.shift_p (mutant_product[470:466]),
        .\lanes[3].u_lane.nibble_product[0] (mutant_product[508:471]),
        .\lanes[3].u_lane.nibble_product[1] (mutant_product[546:509]),
        .\lanes[3].u_lane.nibble_product[2] (mutant_product[584:547]),
        .\lanes[3].u_lane.nibble_product[3] (mutant_product[622:585]),
        .\lanes[3].u_lane.shift_p (mutant_product[627:623]),
        .\lanes[0].u_lane.low_pair (mutant_pair[41:0]),
        .\lanes[0].u_lane.high_pair (mutant_pair[83:42]),
        .\lanes[0].u_lane.shift_s (mutant_pair[88:84]),
        .\lanes[1].u_lane.low_pair (mutant_pair[130:89]),
        .\lanes[1].u_lane.high_pair (mutant_pair[172:131]),
        .\lanes[1].u_lane.shift_s (mutant_pair[177:173]),
        .\lanes[2].u_lane.low_pair (mutant_pair[219:178]),
        .\lanes[2].u_lane.high_pair (mutant_pair[261:220]),
        .\lanes[2].u_lane.shift_s (mutant_pair[266:262]),
        .\lanes[3].u_lane.low_pair (mutant_pair[308:267]),
        .\lanes[3].u_lane.high_pair (mutant_pair[350:309]),
        .\lanes[3].u_lane.shift_s (mutant_pair[355:351]),
        .\lanes[0].u_lane.rounded (mutant_round[49:0]),
        .\lanes[0].u_lane.shift_r (mutant_round[54:50]),
        .\lanes[1].u_lane.rounded (mutant_round[104:55]),
        .\lanes[1].u_lane.shift_r (mutant_round[109:105]),
        .\lanes[2].u_lane.rounded (mutant_round[159:110]),
        .\lanes[2].u_lane.shift_r (mutant_round[164:160]),
        .\lanes[3].u_lane.rounded (mutant_round[214:165]),
        .\lanes[3].u_lane.shift_r (mutant_round[219:215])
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

    // Assert that each requantizer stage holds equal values in both copies
    // whenever it holds a valid sum. These invariants make the proof
    // inductive a stage at a time.
    always @(*) begin
        if (cycle) begin
            assert(!hold_valid || original_select == mutant_select);
            assert(!original_stage_valid[0] || original_sum == mutant_sum);
            assert(!original_stage_valid[1] || original_product == mutant_product);
            assert(!original_stage_valid[2] || original_pair == mutant_pair);
            assert(!original_stage_valid[3] || original_round == mutant_round);
            assert(original_stage_valid == mutant_stage_valid);
            assert(original_last == mutant_last);
            assert(!original_last[0] || original_half[0] == mutant_half[0]);
            assert(!original_last[1] || original_half[1] == mutant_half[1]);
            assert(!original_last[2] || original_half[2] == mutant_half[2]);
            assert(!original_last[3] || original_half[3] == mutant_half[3]);
            assert(!original_last[4] || original_half[4] == mutant_half[4]);
        end
    end

    // Compare the result data only with its valid, because the result FIFO
    // stores out_data only on a push, apart from its reset.
    always @(*) begin
        if (cycle) begin
            assert(original_valid == mutant_valid);
            assert(original_release == mutant_release);
            assert(!original_valid || original_data == mutant_data);
        end
    end

endmodule
