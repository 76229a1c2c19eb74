// Sequencer mutant miter

module sequencer_miter (
    input wire        clk,
    input wire        rst,
    input wire        hold,
    input wire [1:0]  loaded,
    input wire [4:0]  k0,
    input wire [15:0] n0,
    input wire [4:0]  k1,
    input wire [15:0] n1,
    input wire [1:0]  release_half,
    input wire        input_valid,
    input wire        result_pop,
    input wire        kernel_write_request
);

    localparam PORTS = 89;
    localparam STATE = 92;
    localparam CONTROL = 151;

    wire [PORTS-1:0] original_ports;
    wire [PORTS-1:0] mutant_ports;
    wire [STATE-1:0] original_state;
    wire [STATE-1:0] mutant_state;
    wire [CONTROL-1:0] original_control;
    wire [CONTROL-1:0] mutant_control;

    // original copy
    sequencer original (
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
        .input_pop           (original_ports[0]),
        .result_pop          (result_pop),
        .kernel_write_request(kernel_write_request),
        .kernel_write_grant  (original_ports[1]),
        .lb_read             (original_ports[2]),
        .lb_slot_valid       (original_ports[10:3]),
        .lb_column_valid     (original_ports[11]),
        .lb_rotation         (original_ports[14:12]),
        .lb_block            (original_ports[16:15]),
        .lb_column           (original_ports[22:17]),
        .lb_write            (original_ports[23]),
        .lb_write_row        (original_ports[28:24]),
        .lb_write_column     (original_ports[34:29]),
        .ks_read             (original_ports[35]),
        .ks_address          (original_ports[43:36]),
        .capture_valid       (original_ports[44]),
        .valid1              (original_ports[45]),
        .mask1               (original_ports[53:46]),
        .rotation1           (original_ports[56:54]),
        .active1             (original_ports[58:57]),
        .first1              (original_ports[60:59]),
        .last1               (original_ports[62:61]),
        .keep1               (original_ports[64:63]),
        .frame_end1          (original_ports[65]),
        .half1               (original_ports[66]),
        .frame_active        (original_ports[67]),
        .group_k             (original_ports[72:68]),
        .group_n             (original_ports[88:73]),
        .op_slot_valid       (original_state[7:0]),
        .op_column_valid     (original_state[8]),
        .op_rotation         (original_state[11:9]),
        .op_block            (original_state[13:12]),
        .op_column           (original_state[19:14]),
        .op_kernel_read      (original_state[20]),
        .op_kernel_address   (original_state[28:21]),
        .op_active           (original_state[30:29]),
        .op_first            (original_state[32:31]),
        .op_last             (original_state[34:33]),
        .op_keep             (original_state[36:35]),
        .op_row_end          (original_state[37]),
        .op_frame_end        (original_state[38]),
        .op_frame_pass       (original_state[39]),
        .op_low_step         (original_state[40]),
        .op_next_base        (original_state[48:41]),
        .op_half             (original_state[49]),
        .mask_a              (original_state[57:50]),
        .mask_b              (original_state[65:58]),
        .rotation_a          (original_state[68:66]),
        .rotation_b          (original_state[71:69]),
        .active_a            (original_state[73:72]),
        .active_b            (original_state[75:74]),
        .first_a             (original_state[77:76]),
        .first_b             (original_state[79:78]),
        .last_a              (original_state[81:80]),
        .last_b              (original_state[83:82]),
        .keep_a              (original_state[85:84]),
        .keep_b              (original_state[87:86]),
        .frame_end_a         (original_state[88]),
        .frame_end_b         (original_state[89]),
        .half_a              (original_state[90]),
        .half_b              (original_state[91]),
        .op_valid            (original_control[0]),
        .half                (original_control[1]),
        .half_busy           (original_control[3:2]),
        .row                 (original_control[11:4]),
        .p                   (original_control[15:12]),
        .last_segment        (original_control[17:16]),
        .last_step           (original_control[23:18]),
        .rows_left           (original_control[39:24]),
        .rows_done           (original_control[44:40]),
        .pass_column         (original_control[50:45]),
        .segment             (original_control[52:51]),
        .step                (original_control[58:53]),
        .column              (original_control[66:59]),
        .segment_row         (original_control[71:67]),
        .segment_top         (original_control[89:72]),
        .segment_room        (original_control[107:90]),
        .kernel_room         (original_control[113:108]),
        .credits             (original_control[118:114]),
        .write_row           (original_control[126:119]),
        .write_column        (original_control[132:127]),
        .low                 (original_control[140:133]),
        .steals              (original_control[148:141]),
        .valid_a             (original_control[149]),
        .valid_b             (original_control[150])
    );

    // mutated copy
    sequencer_mutant mutant (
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
        .input_pop           (mutant_ports[0]),
        .result_pop          (result_pop),
        .kernel_write_request(kernel_write_request),
        .kernel_write_grant  (mutant_ports[1]),
        .lb_read             (mutant_ports[2]),
        .lb_slot_valid       (mutant_ports[10:3]),
        .lb_column_valid     (mutant_ports[11]),
        .lb_rotation         (mutant_ports[14:12]),
        .lb_block            (mutant_ports[16:15]),
        .lb_column           (mutant_ports[22:17]),
        .lb_write            (mutant_ports[23]),
        .lb_write_row        (mutant_ports[28:24]),
        .lb_write_column     (mutant_ports[34:29]),
        .ks_read             (mutant_ports[35]),
        .ks_address          (mutant_ports[43:36]),
        .capture_valid       (mutant_ports[44]),
        .valid1              (mutant_ports[45]),
        .mask1               (mutant_ports[53:46]),
        .rotation1           (mutant_ports[56:54]),
        .active1             (mutant_ports[58:57]),
        .first1              (mutant_ports[60:59]),
        .last1               (mutant_ports[62:61]),
        .keep1               (mutant_ports[64:63]),
        .frame_end1          (mutant_ports[65]),
        .half1               (mutant_ports[66]),
        .frame_active        (mutant_ports[67]),
        .group_k             (mutant_ports[72:68]),
        .group_n             (mutant_ports[88:73]),
        .op_slot_valid       (mutant_state[7:0]),
        .op_column_valid     (mutant_state[8]),
        .op_rotation         (mutant_state[11:9]),
        .op_block            (mutant_state[13:12]),
        .op_column           (mutant_state[19:14]),
        .op_kernel_read      (mutant_state[20]),
        .op_kernel_address   (mutant_state[28:21]),
        .op_active           (mutant_state[30:29]),
        .op_first            (mutant_state[32:31]),
        .op_last             (mutant_state[34:33]),
        .op_keep             (mutant_state[36:35]),
        .op_row_end          (mutant_state[37]),
        .op_frame_end        (mutant_state[38]),
        .op_frame_pass       (mutant_state[39]),
        .op_low_step         (mutant_state[40]),
        .op_next_base        (mutant_state[48:41]),
        .op_half             (mutant_state[49]),
        .mask_a              (mutant_state[57:50]),
        .mask_b              (mutant_state[65:58]),
        .rotation_a          (mutant_state[68:66]),
        .rotation_b          (mutant_state[71:69]),
        .active_a            (mutant_state[73:72]),
        .active_b            (mutant_state[75:74]),
        .first_a             (mutant_state[77:76]),
        .first_b             (mutant_state[79:78]),
        .last_a              (mutant_state[81:80]),
        .last_b              (mutant_state[83:82]),
        .keep_a              (mutant_state[85:84]),
        .keep_b              (mutant_state[87:86]),
        .frame_end_a         (mutant_state[88]),
        .frame_end_b         (mutant_state[89]),
        .half_a              (mutant_state[90]),
        .half_b              (mutant_state[91]),
        .op_valid            (mutant_control[0]),
        .half                (mutant_control[1]),
        .half_busy           (mutant_control[3:2]),
        .row                 (mutant_control[11:4]),
        .p                   (mutant_control[15:12]),
        .last_segment        (mutant_control[17:16]),
        .last_step           (mutant_control[23:18]),
        .rows_left           (mutant_control[39:24]),
        .rows_done           (mutant_control[44:40]),
        .pass_column         (mutant_control[50:45]),
        .segment             (mutant_control[52:51]),
        .step                (mutant_control[58:53]),
        .column              (mutant_control[66:59]),
        .segment_row         (mutant_control[71:67]),
        .segment_top         (mutant_control[89:72]),
        .segment_room        (mutant_control[107:90]),
        .kernel_room         (mutant_control[113:108]),
        .credits             (mutant_control[118:114]),
        .write_row           (mutant_control[126:119]),
        .write_column        (mutant_control[132:127]),
        .low                 (mutant_control[140:133]),
        .steals              (mutant_control[148:141]),
        .valid_a             (mutant_control[149]),
        .valid_b             (mutant_control[150])
    );

    // count the first cycles
    reg [1:0] cycle = 2'd0;

    always @(posedge clk) begin
        if (cycle != 2'd2) begin
            cycle <= cycle + 2'd1;
        end
    end

    // Start with a reset, and give the registers that the reset leaves
    // unknown one value in both copies when it ends.
    always @(*) begin
        if (cycle == 2'd0) begin
            assume(rst);
        end

        if (cycle == 2'd1) begin
            assume(original_state == mutant_state);
            assume(original_ports[66:46] == mutant_ports[66:46]);
        end
    end

    // name the counters of the original copy
    wire       op_valid     = original_control[0];
    wire [7:0] row          = original_control[11:4];
    wire [5:0] pass_column  = original_control[50:45];
    wire [1:0] segment      = original_control[52:51];
    wire [5:0] step         = original_control[58:53];
    wire [7:0] write_row    = original_control[126:119];
    wire [7:0] low          = original_control[140:133];
    wire       frame_active = original_ports[67];
    wire       op_row_end   = original_state[37];
    wire       op_frame_end = original_state[38];
    wire [7:0] op_next_base = original_state[48:41];

    wire [15:0] rows_left    = original_control[39:24];
    wire [3:0]  p            = original_control[15:12];
    wire [7:0]  rows_stored  = write_row - row;
    wire [3:0]  rows_needed  = (rows_left < {12'd0, p}) ? rows_left[3:0] : p;
    wire        rows_ready   = rows_stored > {4'd0, rows_needed};
    wire        row_started  = (pass_column != 6'd0) | (segment != 2'd0) | (step != 6'd0);

    // Assert the invariants that make the proof inductive. Both copies
    // keep one state, and a row that has started keeps its rows stored.
    always @(*) begin
        if (cycle != 2'd0) begin
            assert(original_control == mutant_control);
            assert(original_state == mutant_state);
            assert(write_row - low <= 8'd32);
            assert(row - low <= write_row - low);
            assert(!(frame_active && row_started) || rows_ready);
            assert(!(op_valid && op_row_end) || row != low);
            assert(!(op_valid && op_frame_end) || op_next_base == row);
        end
    end

    // compare every output after the reset
    always @(*) begin
        if (cycle != 2'd0) begin
            assert(original_ports == mutant_ports);
        end
    end

endmodule
