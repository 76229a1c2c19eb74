// Requantizer valid flag mutant miter

module requant_miter (
    input wire         clk,
    input wire         rst,
    input wire         scan_en,
    input wire [1:0]   finished,
    input wire [255:0] acc,
    input wire         pass_half,
    input wire         frame_end,
    input wire [127:0] bias0,
    input wire [63:0]  scale0,
    input wire [19:0]  shift0,
    input wire [127:0] bias1,
    input wire [63:0]  scale1,
    input wire [19:0]  shift1,
    input wire [7:0]   result,
    input wire         res_ready
);

    localparam CONTROL  = 47;
    localparam OPERANDS = 341;

    // The .sby script cuts the lane out and makes its result an input of
    // both copies. That is sound while both lanes see the same operands and
    // stage enables, which is asserted below.

    // original copy
    wire         original_push;
    wire [31:0]  original_push_data;
    wire [1:0]   original_release;
    wire [CONTROL-1:0] original_control;
    wire [OPERANDS-1:0] original_operands;
    wire         original_valid_result;
    wire [23:0]  original_beat;
    wire         original_res_valid;
    wire [31:0]  original_res_data;
    wire         original_pop;
    wire         original_empty;
    wire [12:0]  original_pointers;
    wire [511:0] original_entries;

    requant original_requant (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .finished        (finished),
        .acc             (acc),
        .pass_half       (pass_half),
        .frame_end       (frame_end),
        .bias0           (bias0),
        .scale0          (scale0),
        .shift0          (shift0),
        .bias1           (bias1),
        .scale1          (scale1),
        .shift1          (shift1),
        .out_valid       (original_push),
        .out_data        (original_push_data),
        .release_half    (original_release),
        .result          (result),
        .slot_full       (original_control[1:0]),
        .slot_half       (original_control[3:2]),
        .slot_last       (original_control[5:4]),
        .order           (original_control[7:6]),
        .filled          (original_control[9:8]),
        .channel         (original_control[11:10]),
        .operand_valid   (original_control[12]),
        .operand_end     (original_control[13]),
        .operand_last    (original_control[14]),
        .operand_half    (original_control[15]),
        .operand_channel (original_control[17:16]),
        .valid_sum       (original_control[18]),
        .valid_product   (original_control[19]),
        .valid_pair      (original_control[20]),
        .valid_round     (original_control[21]),
        .end_sum         (original_control[22]),
        .end_product     (original_control[23]),
        .end_pair        (original_control[24]),
        .end_round       (original_control[25]),
        .end_result      (original_control[26]),
        .last_sum        (original_control[27]),
        .last_product    (original_control[28]),
        .last_pair       (original_control[29]),
        .last_round      (original_control[30]),
        .last_result     (original_control[31]),
        .half_sum        (original_control[32]),
        .half_product    (original_control[33]),
        .half_pair       (original_control[34]),
        .half_round      (original_control[35]),
        .half_result     (original_control[36]),
        .channel_sum     (original_control[38:37]),
        .channel_product (original_control[40:39]),
        .channel_pair    (original_control[42:41]),
        .channel_round   (original_control[44:43]),
        .channel_result  (original_control[46:45]),
        .\slots[0].sum   (original_operands[127:0]),
        .\slots[1].sum   (original_operands[255:128]),
        .\lanes[0].sum   (original_operands[287:256]),
        .\lanes[0].bias  (original_operands[319:288]),
        .\lanes[0].scale (original_operands[335:320]),
        .\lanes[0].shift (original_operands[340:336]),
        .valid_result    (original_valid_result),
        .beat            (original_beat)
    );

    result_fifo original_fifo (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .push             (original_push),
        .push_data        (original_push_data),
        .res_valid        (original_res_valid),
        .res_ready        (res_ready),
        .res_data         (original_res_data),
        .pop              (original_pop),
        .empty            (original_empty),
        .write_pointer    (original_pointers[3:0]),
        .read_pointer     (original_pointers[7:4]),
        .count            (original_pointers[12:8]),
        .\entries[0].data  (original_entries[31:0]),
        .\entries[1].data  (original_entries[63:32]),
        .\entries[2].data  (original_entries[95:64]),
        .\entries[3].data  (original_entries[127:96]),
        .\entries[4].data  (original_entries[159:128]),
        .\entries[5].data  (original_entries[191:160]),
        .\entries[6].data  (original_entries[223:192]),
        .\entries[7].data  (original_entries[255:224]),
        .\entries[8].data  (original_entries[287:256]),
        .\entries[9].data  (original_entries[319:288]),
        .\entries[10].data (original_entries[351:320]),
        .\entries[11].data (original_entries[383:352]),
        .\entries[12].data (original_entries[415:384]),
        .\entries[13].data (original_entries[447:416]),
        .\entries[14].data (original_entries[479:448]),
        .\entries[15].data (original_entries[511:480])
    );

    // mutated copy
    wire         mutant_push;
    wire [31:0]  mutant_push_data;
    wire [1:0]   mutant_release;
    wire [CONTROL-1:0] mutant_control;
    wire [OPERANDS-1:0] mutant_operands;
    wire         mutant_valid_result;
    wire [23:0]  mutant_beat;
    wire         mutant_res_valid;
    wire [31:0]  mutant_res_data;
    wire         mutant_pop;
    wire         mutant_empty;
    wire [12:0]  mutant_pointers;
    wire [511:0] mutant_entries;

    requant_mutant mutant_requant (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .finished        (finished),
        .acc             (acc),
        .pass_half       (pass_half),
        .frame_end       (frame_end),
        .bias0           (bias0),
        .scale0          (scale0),
        .shift0          (shift0),
        .bias1           (bias1),
        .scale1          (scale1),
        .shift1          (shift1),
        .out_valid       (mutant_push),
        .out_data        (mutant_push_data),
        .release_half    (mutant_release),
        .result          (result),
        .slot_full       (mutant_control[1:0]),
        .slot_half       (mutant_control[3:2]),
        .slot_last       (mutant_control[5:4]),
        .order           (mutant_control[7:6]),
        .filled          (mutant_control[9:8]),
        .channel         (mutant_control[11:10]),
        .operand_valid   (mutant_control[12]),
        .operand_end     (mutant_control[13]),
        .operand_last    (mutant_control[14]),
        .operand_half    (mutant_control[15]),
        .operand_channel (mutant_control[17:16]),
        .valid_sum       (mutant_control[18]),
        .valid_product   (mutant_control[19]),
        .valid_pair      (mutant_control[20]),
        .valid_round     (mutant_control[21]),
        .end_sum         (mutant_control[22]),
        .end_product     (mutant_control[23]),
        .end_pair        (mutant_control[24]),
        .end_round       (mutant_control[25]),
        .end_result      (mutant_control[26]),
        .last_sum        (mutant_control[27]),
        .last_product    (mutant_control[28]),
        .last_pair       (mutant_control[29]),
        .last_round      (mutant_control[30]),
        .last_result     (mutant_control[31]),
        .half_sum        (mutant_control[32]),
        .half_product    (mutant_control[33]),
        .half_pair       (mutant_control[34]),
        .half_round      (mutant_control[35]),
        .half_result     (mutant_control[36]),
        .channel_sum     (mutant_control[38:37]),
        .channel_product (mutant_control[40:39]),
        .channel_pair    (mutant_control[42:41]),
        .channel_round   (mutant_control[44:43]),
        .channel_result  (mutant_control[46:45]),
        .\slots[0].sum   (mutant_operands[127:0]),
        .\slots[1].sum   (mutant_operands[255:128]),
        .\lanes[0].sum   (mutant_operands[287:256]),
        .\lanes[0].bias  (mutant_operands[319:288]),
        .\lanes[0].scale (mutant_operands[335:320]),
        .\lanes[0].shift (mutant_operands[340:336]),
        .valid_result    (mutant_valid_result),
        .beat            (mutant_beat)
    );

    result_fifo mutant_fifo (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .push             (mutant_push),
        .push_data        (mutant_push_data),
        .res_valid        (mutant_res_valid),
        .res_ready        (res_ready),
        .res_data         (mutant_res_data),
        .pop              (mutant_pop),
        .empty            (mutant_empty),
        .write_pointer    (mutant_pointers[3:0]),
        .read_pointer     (mutant_pointers[7:4]),
        .count            (mutant_pointers[12:8]),
        .\entries[0].data  (mutant_entries[31:0]),
        .\entries[1].data  (mutant_entries[63:32]),
        .\entries[2].data  (mutant_entries[95:64]),
        .\entries[3].data  (mutant_entries[127:96]),
        .\entries[4].data  (mutant_entries[159:128]),
        .\entries[5].data  (mutant_entries[191:160]),
        .\entries[6].data  (mutant_entries[223:192]),
        .\entries[7].data  (mutant_entries[255:224]),
        .\entries[8].data  (mutant_entries[287:256]),
        .\entries[9].data  (mutant_entries[319:288]),
        .\entries[10].data (mutant_entries[351:320]),
        .\entries[11].data (mutant_entries[383:352]),
        .\entries[12].data (mutant_entries[415:384]),
        .\entries[13].data (mutant_entries[447:416]),
        .\entries[14].data (mutant_entries[479:448]),
        .\entries[15].data (mutant_entries[511:480])
    );

    // count the first cycles
    reg cycle = 1'b0;

    always @(posedge clk) begin
        cycle <= 1'b1;
    end

    // Start with a reset, from one state in both copies.
    always @(*) begin
        if (!cycle) begin
            assume(rst);
            assume(original_control == mutant_control);
            assume(original_operands == mutant_operands);
            assume(original_valid_result == mutant_valid_result);
            assume(original_beat == mutant_beat);
            assume(original_pointers == mutant_pointers);
            assume(original_entries == mutant_entries);
        end
    end

    // name the stages of the original copy
    wire [1:0] slot_full       = original_control[1:0];
    wire [1:0] order           = original_control[7:6];
    wire [1:0] filled          = original_control[9:8];
    wire       issue           = filled != 2'd0;
    wire [1:0] channel         = original_control[11:10];
    wire       operand_valid   = original_control[12];
    wire       operand_end     = original_control[13];
    wire [1:0] operand_channel = original_control[17:16];
    wire [4:0] stage_valid     = {original_valid_result, original_control[21:18]};
    wire [4:0] stage_end       = original_control[26:22];
    wire [9:0] stage_channel   = original_control[46:37];
    wire [3:0] write_pointer   = original_pointers[3:0];
    wire [3:0] read_pointer    = original_pointers[7:4];
    wire [4:0] count           = original_pointers[12:8];

    wire       valid_round     = original_control[21];
    wire       drain           = issue && channel == 2'd3;
    wire [1:0] freed           = {drain && order[0], drain && !order[0]};

    // Scan shift is left out, since every clock gate is open in it.
    always @(*) begin
        assume(!scan_en);
    end

    // The MAC array fills one slot at a time, and never a full slot that is
    // not being drained. The requantizer checks both in simulation, and the
    // descriptor read proof asserts them on the sequencer and MAC array.
    always @(*) begin
        if (cycle) begin
            assume((finished & (finished - 2'd1)) == 2'd0);
        end
        if (!rst) begin
            assume((finished & slot_full & ~freed) == 2'd0);
        end
    end

    // The lane's result changes only on an edge of its stage clock.
    reg [7:0] result_held    = 8'd0;
    reg       result_clocked = 1'b0;

    always @(posedge clk) begin
        result_held    <= result;
        result_clocked <= valid_round | rst;
    end

    always @(*) begin
        if (cycle && !result_clocked) begin
            assume(result == result_held);
        end
    end

    // The strict task compares res_data in every cycle, with each reset held
    // for the specification's minimum of four cycles of rst_n, less the edge
    // that its synchronizer may lose.
`ifdef EVERY_CYCLE
    reg [1:0] reset_length = 2'd0;

    always @(posedge clk) begin
        if (!rst) begin
            reset_length <= 2'd0;
        end else if (reset_length != 2'd3) begin
            reset_length <= reset_length + 2'd1;
        end
    end

    always @(*) begin
        if (cycle && !rst && reset_length != 2'd0) begin
            assume(reset_length == 2'd3);
        end
    end
`endif

    // Assert the invariants that make the proof inductive. The channels of
    // a column follow one another down the lane, and the assembler bytes
    // that a column has written agree in both copies.
    genvar stage;
    genvar position;
    genvar entry;

    always @(*) begin
        if (cycle) begin
            assert(filled == {1'b0, slot_full[0]} + {1'b0, slot_full[1]});
            assert(!issue || slot_full[order[0]]);
            assert(filled != 2'd2 || order[0] != order[1]);
            assert(issue || channel == 2'd0);
            assert(!operand_end || (operand_valid && operand_channel == 2'd3));
            assert(!(issue && channel != 2'd0) || (operand_valid && operand_channel == channel - 2'd1));
            assert(!(operand_valid && operand_channel != 2'd0) || (stage_valid[0] && stage_channel[1:0] == operand_channel - 2'd1));
            assert(write_pointer == read_pointer + count[3:0]);
        end
    end

    generate
        for (stage = 0; stage < 5; stage = stage + 1) begin : stages
            always @(*) begin
                if (cycle) begin
                    assert(!stage_end[stage] || (stage_valid[stage] && stage_channel[2*stage +: 2] == 2'd3));
                end
            end

            if (stage < 4) begin : chained
                always @(*) begin
                    if (cycle && stage_valid[stage] && stage_channel[2*stage +: 2] != 2'd0) begin
                        assert(stage_valid[stage + 1]);
                        assert(stage_channel[2*stage + 2 +: 2] == stage_channel[2*stage +: 2] - 2'd1);
                    end
                end
            end
        end

        for (position = 0; position < 3; position = position + 1) begin : positions
            always @(*) begin
                if (cycle && original_valid_result && stage_channel[9:8] > position) begin
                    assert(original_beat[8*position +: 8] == mutant_beat[8*position +: 8]);
                end
            end
        end

        for (entry = 0; entry < 16; entry = entry + 1) begin : entries
            wire [3:0] offset = entry - read_pointer;

            always @(*) begin
                if (cycle && {1'b0, offset} < count) begin
                    assert(original_entries[32*entry +: 32] == mutant_entries[32*entry +: 32]);
                end
            end
        end
    endgenerate

    // Assert that both copies keep one control state and give the lane the
    // same operands, and compare the outputs. A result counts only while
    // res_valid is high.
    always @(*) begin
        if (cycle) begin
            assert(original_control == mutant_control);
            assert(original_operands == mutant_operands);
            assert(original_pointers == mutant_pointers);
            assert(original_push == mutant_push);
            assert(original_release == mutant_release);
            assert(!original_push || original_push_data == mutant_push_data);
            assert(original_res_valid == mutant_res_valid);
            assert(original_pop == mutant_pop);
            assert(original_empty == mutant_empty);
`ifdef EVERY_CYCLE
            assert(original_res_data == mutant_res_data);
`else
            assert(!original_res_valid || original_res_data == mutant_res_data);
`endif
        end
    end

endmodule
