// Descriptor read check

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
        .write_grant  (write_grant)
    );

    // The line buffer, kernel store, MAC channels and requantizer lanes are
    // left out, so segments, sums and results are free. The registers that
    // the invariants name are exposed as ports by the .sby script.
    // sequencer
    wire       frame_active;
    wire       half;
    wire [1:0] half_busy;
    wire [5:0] last_step;
    wire [4:0] group_k;
    wire       op_valid;
    wire       op_half;
    wire       op_frame_pass;
    wire [1:0] op_last;
    wire       valid_a;
    wire       half_a;
    wire       frame_end_a;
    wire [1:0] last_a;
    wire       valid_b;
    wire       half_b;
    wire       frame_end_b;
    wire [1:0] last_b;
    wire       valid1;
    wire [1:0] active1;
    wire [1:0] first1;
    wire [1:0] last1;
    wire [1:0] keep1;
    wire       frame_end1;
    wire       half1;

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
        .last_step           (last_step),
        .op_valid            (op_valid),
        .op_half             (op_half),
        .op_frame_pass       (op_frame_pass),
        .op_last             (op_last),
        .valid_a             (valid_a),
        .half_a              (half_a),
        .frame_end_a         (frame_end_a),
        .last_a              (last_a),
        .valid_b             (valid_b),
        .half_b              (half_b),
        .frame_end_b         (frame_end_b),
        .last_b              (last_b)
    );

    wire         hold_load;
    wire         load_half;
    wire         hold_valid;
    wire [127:0] hold_sum;
    wire         hold_half;
    wire         hold_frame_last;
    wire [3:0]   valid_mac;
    wire [4:0]   half_mac;
    wire [4:0]   frame_end_mac;
    wire [7:0]   last_mac;
    wire [1:0]   done6;

    mac_array u_mac_array (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .kernel_word    (256'd0),
        .segment        (256'd0),
        .valid1         (valid1),
        .active1        (active1),
        .first1         (first1),
        .last1          (last1),
        .keep1          (keep1),
        .frame_end1     (frame_end1),
        .half1          (half1),
        .hold_load      (hold_load),
        .load_half      (load_half),
        .hold_valid     (hold_valid),
        .hold_sum       (hold_sum),
        .hold_half      (hold_half),
        .hold_frame_last(hold_frame_last),
        .valid2         (valid_mac[0]),
        .valid3         (valid_mac[1]),
        .valid4         (valid_mac[2]),
        .valid5         (valid_mac[3]),
        .half2          (half_mac[0]),
        .half3          (half_mac[1]),
        .half4          (half_mac[2]),
        .half5          (half_mac[3]),
        .half6          (half_mac[4]),
        .frame_end2     (frame_end_mac[0]),
        .frame_end3     (frame_end_mac[1]),
        .frame_end4     (frame_end_mac[2]),
        .frame_end5     (frame_end_mac[3]),
        .frame_end6     (frame_end_mac[4]),
        .last2          (last_mac[1:0]),
        .last3          (last_mac[3:2]),
        .last4          (last_mac[5:4]),
        .last5          (last_mac[7:6]),
        .done6          (done6)
    );

    wire [3:0] valid_requant;
    wire       out_valid;
    wire [4:0] last_requant;
    wire [4:0] half_requant;

    requant u_requant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold_load      (hold_load),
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
        .out_valid      (out_valid),
        .out_data       (),
        .release_half   (release_half),
        .valid_sum      (valid_requant[0]),
        .valid_product  (valid_requant[1]),
        .valid_pair     (valid_requant[2]),
        .valid_round    (valid_requant[3]),
        .last_sum       (last_requant[0]),
        .last_product   (last_requant[1]),
        .last_pair      (last_requant[2]),
        .last_round     (last_requant[3]),
        .out_last       (last_requant[4]),
        .half_sum       (half_requant[0]),
        .half_product   (half_requant[1]),
        .half_pair      (half_requant[2]),
        .half_round     (half_requant[3]),
        .out_half       (half_requant[4])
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

    // Line up every stage from the waiting read to the requantizer output.
    // A stage holds a token while it is valid, and a marker while it holds
    // the read that ends a frame, the only one whose result releases a half.
    localparam STAGES = 15;

    wire [STAGES-1:0] token;
    wire [STAGES-1:0] token_half;
    wire [STAGES-1:0] marker;

    assign token = {
        out_valid,
        valid_requant[3],
        valid_requant[2],
        valid_requant[1],
        valid_requant[0],
        hold_valid,
        |done6,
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
        half_requant[4],
        half_requant[3],
        half_requant[2],
        half_requant[1],
        half_requant[0],
        hold_half,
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
        last_requant[4],
        last_requant[3],
        last_requant[2],
        last_requant[1],
        last_requant[0],
        hold_valid & hold_frame_last,
        done6[1] & frame_end_mac[4],
        valid_mac[3] & frame_end_mac[3] & last_mac[7],
        valid_mac[2] & frame_end_mac[2] & last_mac[5],
        valid_mac[1] & frame_end_mac[1] & last_mac[3],
        valid_mac[0] & frame_end_mac[0] & last_mac[1],
        valid1 & frame_end1 & last1[1],
        valid_b & frame_end_b & last_b[1],
        valid_a & frame_end_a & last_a[1],
        op_valid & op_frame_pass & op_last[1]
    };

    // The bad_read task leaves the invariants out, so that its bad case is
    // seen to break the property itself.
`ifndef NO_INVARIANTS
    // Assert the invariants that make the proof inductive. A token's half is
    // busy and loaded, no token of a half follows that half's marker, and no
    // frame of a half runs while its marker is on the way.
    always @(*) begin
        if (cycle) begin
            assert(last_step == {1'b0, group_k});
            assert(!frame_active || half_busy[half]);
            assert((half_busy & ~loaded) == 2'b00);
        end
    end

    genvar later;
    genvar earlier;

    generate
        for (later = 0; later < STAGES; later = later + 1) begin : stages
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
`endif

    // Assert that the requantizer loads its descriptor select only from a
    // half that stays loaded until its frame's last result has left.
    always @(*) begin
        if (cycle && hold_load) begin
            assert(loaded[load_half]);
        end
    end

endmodule
