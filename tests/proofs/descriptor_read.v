// Descriptor read and slot schedule check

module descriptor_read (
    input wire        clk,
    input wire        rst,
    input wire        scan_en,
    input wire        krn_valid,
    input wire [63:0] krn_data,
    input wire        hold,
    input wire        input_valid,
    input wire        result_pop
);

    wire [1:0] release_half;
    wire       write_grant;

    // kernel loader
    wire [1:0]   loaded;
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
    wire         loader_state;
    wire         loader_half;
    wire [2:0]   loader_beat;
    wire         loader_k_bad;
    wire [4:0]   loader_k;
    wire         loader_word_full;

    kernel_loader u_kernel_loader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .krn_valid    (krn_valid),
        .krn_ready    (),
        .krn_data     (krn_data),
        .release_half (release_half),
        .loaded       (loaded),
        .in_group     (),
        .group_done   (),
        .bad_k        (),
        .bad_n        (),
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
        .write_address(),
        .write_data   (),
        .write_grant  (write_grant),
        .state        (loader_state),
        .half         (loader_half),
        .beat         (loader_beat),
        .k_bad        (loader_k_bad),
        .k            (loader_k),
        .word_full    (loader_word_full)
    );

    // The line buffer, kernel store, MAC channels and requantizer lanes are
    // left out, so segments, sums and results are free. The registers that
    // the invariants name are exposed as ports by the .sby script.
    // sequencer
    wire       valid1;
    wire [1:0] active1;
    wire [1:0] first1;
    wire [1:0] last1;
    wire [1:0] keep1;
    wire       frame_end1;
    wire       half1;
    wire       frame_active;
    wire [4:0] group_k;
    wire       half;
    wire [1:0] half_busy;
    wire [5:0] last_step;
    wire [5:0] pass_column;
    wire [5:0] step;
    wire [1:0] segment;
    wire [1:0] last_segment;
    wire       op_valid;
    wire       op_half;
    wire       op_frame_pass;
    wire [1:0] op_last;
    wire [1:0] op_keep;
    wire       op_frame_end;
    wire [7:0] op_kernel_address;
    wire       valid_a;
    wire       half_a;
    wire       frame_end_a;
    wire [1:0] last_a;
    wire [1:0] keep_a;
    wire       valid_b;
    wire       half_b;
    wire       frame_end_b;
    wire [1:0] last_b;
    wire [1:0] keep_b;

    sequencer u_sequencer (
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
        .input_pop           (),
        .result_pop          (result_pop),
        .kernel_write_request(write_request),
        .kernel_write_grant  (write_grant),
        .lb_read             (),
        .lb_slot_valid       (),
        .lb_column_valid     (),
        .lb_rotation         (),
        .lb_block            (),
        .lb_column           (),
        .lb_write            (),
        .lb_write_row        (),
        .lb_write_column     (),
        .ks_read             (),
        .ks_address          (),
        .capture_valid       (),
        .valid1              (valid1),
        .mask1               (),
        .rotation1           (),
        .active1             (active1),
        .first1              (first1),
        .last1               (last1),
        .keep1               (keep1),
        .frame_end1          (frame_end1),
        .half1               (half1),
        .frame_active        (frame_active),
        .group_k             (group_k),
        .group_n             (),
        .half                (half),
        .half_busy           (half_busy),
        .pass_column         (pass_column),
        .step                (step),
        .segment             (segment),
        .last_segment        (last_segment),
        .last_step           (last_step),
        .op_valid            (op_valid),
        .op_half             (op_half),
        .op_frame_pass       (op_frame_pass),
        .op_last             (op_last),
        .op_keep             (op_keep),
        .op_frame_end        (op_frame_end),
        .op_kernel_address   (op_kernel_address),
        .valid_a             (valid_a),
        .half_a              (half_a),
        .frame_end_a         (frame_end_a),
        .last_a              (last_a),
        .keep_a              (keep_a),
        .valid_b             (valid_b),
        .half_b              (half_b),
        .frame_end_b         (frame_end_b),
        .last_b              (last_b),
        .keep_b              (keep_b)
    );

    // MAC array
    wire [1:0]   finished;
    wire [255:0] acc;
    wire         pass_half;
    wire         frame_end;
    wire [3:0]   valid_mac;
    wire [4:0]   half_mac;
    wire [4:0]   frame_end_mac;
    wire [7:0]   last_mac;
    wire [9:0]   keep_mac;
    wire [1:0]   done6;

    mac_array u_mac_array (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .kernel_word(256'd0),
        .segment    (256'd0),
        .valid1     (valid1),
        .active1    (active1),
        .first1     (first1),
        .last1      (last1),
        .keep1      (keep1),
        .frame_end1 (frame_end1),
        .half1      (half1),
        .finished   (finished),
        .acc        (acc),
        .pass_half  (pass_half),
        .frame_end  (frame_end),
        .valid2     (valid_mac[0]),
        .valid3     (valid_mac[1]),
        .valid4     (valid_mac[2]),
        .valid5     (valid_mac[3]),
        .half2      (half_mac[0]),
        .half3      (half_mac[1]),
        .half4      (half_mac[2]),
        .half5      (half_mac[3]),
        .half6      (half_mac[4]),
        .frame_end2 (frame_end_mac[0]),
        .frame_end3 (frame_end_mac[1]),
        .frame_end4 (frame_end_mac[2]),
        .frame_end5 (frame_end_mac[3]),
        .frame_end6 (frame_end_mac[4]),
        .last2      (last_mac[1:0]),
        .last3      (last_mac[3:2]),
        .last4      (last_mac[5:4]),
        .last5      (last_mac[7:6]),
        .keep2      (keep_mac[1:0]),
        .keep3      (keep_mac[3:2]),
        .keep4      (keep_mac[5:4]),
        .keep5      (keep_mac[7:6]),
        .keep6      (keep_mac[9:8]),
        .done6      (done6)
    );

    // requantizer
    wire [1:0] slot_full;
    wire [1:0] slot_half;
    wire [1:0] slot_last;
    wire [1:0] order;
    wire [1:0] filled;
    wire [1:0] channel;
    wire       operand_valid;
    wire       operand_end;
    wire       operand_last;
    wire       operand_half;
    wire [4:0] valid_lane;
    wire [4:0] end_lane;
    wire [4:0] last_lane;
    wire [4:0] half_lane;

    requant u_requant (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .finished    (finished),
        .acc         (acc),
        .pass_half   (pass_half),
        .frame_end   (frame_end),
        .bias0       (bias0),
        .scale0      (scale0),
        .shift0      (shift0),
        .bias1       (bias1),
        .scale1      (scale1),
        .shift1      (shift1),
        .out_valid   (),
        .out_data    (),
        .release_half (release_half),
        .slot_full    (slot_full),
        .slot_half    (slot_half),
        .slot_last    (slot_last),
        .order        (order),
        .filled       (filled),
        .channel      (channel),
        .operand_valid(operand_valid),
        .operand_end  (operand_end),
        .operand_last (operand_last),
        .operand_half (operand_half),
        .valid_sum    (valid_lane[0]),
        .valid_product(valid_lane[1]),
        .valid_pair   (valid_lane[2]),
        .valid_round  (valid_lane[3]),
        .valid_result (valid_lane[4]),
        .end_sum      (end_lane[0]),
        .end_product  (end_lane[1]),
        .end_pair     (end_lane[2]),
        .end_round    (end_lane[3]),
        .end_result   (end_lane[4]),
        .last_sum     (last_lane[0]),
        .last_product (last_lane[1]),
        .last_pair    (last_lane[2]),
        .last_round   (last_lane[3]),
        .last_result  (last_lane[4]),
        .half_sum     (half_lane[0]),
        .half_product (half_lane[1]),
        .half_pair    (half_lane[2]),
        .half_round   (half_lane[3]),
        .half_result  (half_lane[4])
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

    // Scan shift is left out, since every clock gate is open in it.
    always @(*) begin
        assume(!scan_en);
    end

    // name the requantizer's queue
    wire       issue     = filled != 2'd0;
    wire       drain     = issue && channel == 2'd3;
    wire [1:0] freed     = {drain && order[0], drain && !order[0]};
    wire       head_half = slot_half[order[0]];

    // The bad_read task leaves the invariants out, so that its bad case is
    // seen to break the descriptor property itself.
`ifndef NO_INVARIANTS
    // Assert the slot schedule that the requantizer checks in simulation and
    // that its valid flag proof assumes. One slot fills at a time, and never
    // a full slot that is not being drained in the same cycle.
    always @(*) begin
        if (cycle) begin
            assert((finished & (finished - 2'd1)) == 2'd0);
        end
        if (!rst) begin
            assert((finished & slot_full & ~freed) == 2'd0);
        end
    end

    // Line up every place that holds a read or its sums, from the waiting
    // read to the requantizer output. A place holds a token while it is
    // valid, and a marker while it holds the frame's last read, the only one
    // whose result releases a half.
    localparam PLACES = 17;

    wire [PLACES-1:0] token;
    wire [PLACES-1:0] token_half;
    wire [PLACES-1:0] marker;

    assign token = {
        valid_lane,
        operand_valid,
        issue,
        filled == 2'd2,
        |finished,
        valid_mac[3],
        valid_mac[2],
        valid_mac[1],
        valid_mac[0],
        valid1,
        valid_b,
        valid_a,
        op_valid
    };

    assign token_half = {
        half_lane,
        operand_half,
        head_half,
        slot_half[order[1]],
        half_mac[4],
        half_mac[3],
        half_mac[2],
        half_mac[1],
        half_mac[0],
        half1,
        half_b,
        half_a,
        op_half
    };

    assign marker = {
        last_lane,
        operand_last,
        issue && slot_last[order[0]],
        filled == 2'd2 && slot_last[order[1]],
        finished[1] & frame_end_mac[4],
        valid_mac[3] & frame_end_mac[3] & last_mac[7],
        valid_mac[2] & frame_end_mac[2] & last_mac[5],
        valid_mac[1] & frame_end_mac[1] & last_mac[3],
        valid_mac[0] & frame_end_mac[0] & last_mac[1],
        valid1 & frame_end1 & last1[1],
        valid_b & frame_end_b & last_b[1],
        valid_a & frame_end_a & last_a[1],
        op_valid & op_frame_pass & op_last[1]
    };

    // name the waiting read and the one after it
    wire [1:0] op_segment   = op_kernel_address[6:5];
    wire [4:0] op_step      = op_kernel_address[4:0];
    wire       op_sweep_end = {1'b0, op_step} == last_step;
    wire [5:0] next_step    = op_sweep_end ? 6'd0 : {1'b0, op_step} + 6'd1;
    wire [1:0] next_segment = !op_sweep_end ? op_segment : (op_segment == last_segment) ? 2'd0 : op_segment + 2'd1;
    wire [1:0] op_last_due  = {op_segment == last_segment && op_step == group_k, op_segment == last_segment && op_step == group_k - 5'd1};

    // Assert the invariants that make the proof inductive at its depth. A
    // loaded or running kernel size is legal, the read counters run one read
    // ahead of the waiting read, and a read ends one lane at most.
    always @(*) begin
        if (cycle) begin
            assert(!loaded[0] || (k0[0] && k0 >= 5'd7));
            assert(!loaded[1] || (k1[0] && k1 >= 5'd7));
            assert(!(loader_state || (loader_beat != 3'd0 && !loader_k_bad)) || (loader_k[0] && loader_k >= 5'd7 && loader_k == (loader_half ? k1 : k0)));
            assert(!loader_word_full || (loader_state && loader_beat == 3'd0));
            assert(!loader_state || !loader_beat[2]);
            assert(last_step == {1'b0, group_k});
            assert(!pass_column[0]);
            assert(!frame_active || (group_k[0] && group_k >= 5'd7));
            assert(!frame_active || last_segment == (group_k - 5'd1) >> 3);
            assert(!frame_active || step <= last_step);
            assert(!frame_active || segment <= last_segment);
            assert(!(op_valid && !op_frame_end) || frame_active);
            assert(!(op_valid && !op_frame_end) || (step == next_step && segment == next_segment));
            assert(!(op_valid && !op_frame_end) || op_last == op_last_due);
            assert(!(op_valid && op_frame_end) || (op_last == 2'b10 && (!frame_active || (step == 6'd0 && segment == 2'd0))));
            assert(!op_valid || (op_last != 2'b11 && op_keep == 2'b11));
            assert(!valid_a || (last_a != 2'b11 && keep_a == 2'b11));
            assert(!valid_b || (last_b != 2'b11 && keep_b == 2'b11));
            assert(!valid1 || (last1 != 2'b11 && keep1 == 2'b11));
            assert(!valid_mac[0] || (last_mac[1:0] != 2'b11 && keep_mac[1:0] == 2'b11));
            assert(!valid_mac[1] || (last_mac[3:2] != 2'b11 && keep_mac[3:2] == 2'b11));
            assert(!valid_mac[2] || (last_mac[5:4] != 2'b11 && keep_mac[5:4] == 2'b11));
            assert(!valid_mac[3] || (last_mac[7:6] != 2'b11 && keep_mac[7:6] == 2'b11));
            assert(done6 == finished);
            assert(done6 == 2'b00 || keep_mac[9:8] == 2'b11);
            assert(filled == {1'b0, slot_full[0]} + {1'b0, slot_full[1]});
            assert(!issue || slot_full[order[0]]);
            assert(filled != 2'd2 || order[0] != order[1]);
            assert(!slot_last[0]);
            assert(!operand_last || operand_end);
            assert((last_lane & ~end_lane) == 5'd0);
        end
    end

    // Assert the invariants of the frames. A token's half is busy and
    // loaded, no token of a half follows that half's marker, and no frame of
    // a half runs while its marker is on the way.
    always @(*) begin
        if (cycle) begin
            assert(!frame_active || half_busy[half]);
            assert((half_busy & ~loaded) == 2'b00);
        end
    end

    genvar later;
    genvar earlier;

    generate
        for (later = 0; later < PLACES; later = later + 1) begin : places
            always @(*) begin
                if (cycle) begin
                    assert(!token[later] || half_busy[token_half[later]]);
                    assert(!marker[later] || token[later]);
                    assert(!marker[later] || !frame_active || half != token_half[later]);
                end
            end

            for (earlier = 0; earlier < later; earlier = earlier + 1) begin : upstream
                always @(*) begin
                    if (cycle && marker[later] && token[earlier]) begin
                        assert(token_half[earlier] != token_half[later]);
                    end
                end
            end
        end
    endgenerate

    // Assert that the operand register reads channel 0's fields, which
    // mutant 8 leaves alone, whenever no sum issues.
    always @(*) begin
        if (cycle) begin
            assert(issue || channel == 2'd0);
        end
    end
`endif

    // Assert that a sum issues only from a half whose descriptor stays
    // loaded, so the operand register never reads a half being rewritten.
    always @(*) begin
        if (cycle) begin
            assert(!issue || loaded[head_half]);
        end
    end

endmodule
