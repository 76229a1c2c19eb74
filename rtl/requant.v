// Requantizer

module requant #(
    parameter H = 2
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,
    input  wire [H-1:0]   finished,
    input  wire [128*H-1:0] acc,
    input  wire           pass_half,
    input  wire           frame_end,
    input  wire [127:0]   bias0,
    input  wire [63:0]    scale0,
    input  wire [19:0]    shift0,
    input  wire [127:0]   bias1,
    input  wire [63:0]    scale1,
    input  wire [19:0]    shift1,
    output wire           out_valid,
    output wire [31:0]    out_data,
    output wire [1:0]     release_half
);

    // L = ceil(4H / (H + 6)) lanes take the 4H sums of a pass of at least
    // H + 6 cycles, one channel each a cycle.
    localparam L         = (5 * H + 5) / (H + 6);
    localparam LAST_LANE = 63 % H;
    localparam SLOT_BITS = (H > 1) ? $clog2(H) : 1;

    // column slots
    wire [128*H-1:0] slot_sum;
    reg  [H-1:0]   slot_full;
    reg  [H-1:0]   slot_half;
    reg  [H-1:0]   slot_last;

    // slots in the order they were filled
    reg  [SLOT_BITS*H-1:0] order;
    reg  [SLOT_BITS:0]   filled;
    reg  [SLOT_BITS-1:0] loading;
    reg  [1:0]           channel;

    wire [SLOT_BITS-1:0] head  = order[SLOT_BITS-1:0];
    wire                 issue = filled != 0;
    wire                 drain = issue & (channel == 4 - L);

    integer index;

    always @(*) begin
        loading = {SLOT_BITS{1'b0}};
        for (index = 0; index < H; index = index + 1) begin
            if (finished[index]) begin
                loading = index;
            end
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < H; slot = slot + 1) begin : slots
            wire        slot_clk;
            reg [127:0] sum;

            clock_gate u_slot_gate (
                .clk        (clk),
                .enable     (finished[slot] | rst),
                .test_enable(scan_en),
                .gclk       (slot_clk)
            );

            always @(posedge slot_clk) begin
                sum             <= acc[128*slot +: 128];
                slot_half[slot] <= pass_half;
                slot_last[slot] <= frame_end & (slot == LAST_LANE);
            end

            assign slot_sum[128*slot +: 128] = sum;

            always @(posedge clk) begin
                if (rst) begin
                    slot_full[slot] <= 1'b0;
                end else if (finished[slot]) begin
                    slot_full[slot] <= 1'b1;
                end else if (drain && head == slot) begin
                    slot_full[slot] <= 1'b0;
                end
            end
        end
    endgenerate

    // Pop the drained slot and append the one being filled.
    always @(posedge clk) begin
        if (rst) begin
            filled  <= {(SLOT_BITS + 1){1'b0}};
            channel <= 2'd0;
        end else begin
            filled <= filled + (|finished) - drain;
            if (issue) begin
                channel <= drain ? 2'd0 : channel + L;
            end
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < H; index = index + 1) begin
            if (drain) begin
                order[SLOT_BITS*index +: SLOT_BITS] <= (index + 1 < H) ? order[SLOT_BITS*(index + 1) +: SLOT_BITS] : {SLOT_BITS{1'b0}};
            end
            if (|finished && index == filled - drain) begin
                order[SLOT_BITS*index +: SLOT_BITS] <= loading;
            end
        end
    end

`ifndef SYNTHESIS
    // A slot that is still full when its next sums arrive loses a column.
    reg [H-1:0] freed;

    always @(*) begin
        freed = {H{1'b0}};
        for (index = 0; index < H; index = index + 1) begin
            freed[index] = drain && head == index;
        end
    end

    always @(posedge clk) begin
        if (!rst && (finished & slot_full & ~freed) != 0) begin
            $error("requant: slot refilled while full, finished %b, full %b", finished, slot_full);
        end
        if (!rst && (finished & (finished - 1'b1)) != 0) begin
            $error("requant: two slots filled in one cycle, finished %b", finished);
        end
    end
`endif

    // operand registers
    // The slot and descriptor selects end here, so that the bias add
    // starts from registers.
    reg         operand_valid, operand_end, operand_last, operand_half;
    reg  [1:0]  operand_channel;
    wire        operand_clk;
    wire [127:0] head_sum = slot_sum >> (128 * head);
    wire        head_half = slot_half[head];

    clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (issue | rst),
        .test_enable(scan_en),
        .gclk       (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_channel <= channel;
        operand_half    <= head_half;
    end

    // stage flags
    reg valid_sum, valid_product, valid_pair, valid_round, valid_result;
    reg end_sum, end_product, end_pair, end_round, end_result;
    reg last_sum, last_product, last_pair, last_round, last_result;
    reg half_sum, half_product, half_pair, half_round, half_result;
    reg [1:0] channel_sum, channel_product, channel_pair, channel_round, channel_result;

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            operand_end   <= 1'b0;
            operand_last  <= 1'b0;
            valid_sum     <= 1'b0;
            valid_product <= 1'b0;
            valid_pair    <= 1'b0;
            valid_round   <= 1'b0;
            valid_result  <= 1'b0;
            end_sum       <= 1'b0;
            end_product   <= 1'b0;
            end_pair      <= 1'b0;
            end_round     <= 1'b0;
            end_result    <= 1'b0;
            last_sum      <= 1'b0;
            last_product  <= 1'b0;
            last_pair     <= 1'b0;
            last_round    <= 1'b0;
            last_result   <= 1'b0;
        end else begin
            operand_valid <= issue;
            operand_end   <= drain;
            operand_last  <= drain & slot_last[head];
            valid_sum     <= operand_valid;
            valid_product <= valid_sum;
            valid_pair    <= valid_product;
            valid_round   <= valid_pair;
            valid_result  <= valid_round;
            end_sum       <= operand_end;
            end_product   <= end_sum;
            end_pair      <= end_product;
            end_round     <= end_pair;
            end_result    <= end_round;
            last_sum      <= operand_last;
            last_product  <= last_sum;
            last_pair     <= last_product;
            last_round    <= last_pair;
            last_result   <= last_round;
        end
    end

    always @(posedge clk) begin
        half_sum        <= operand_half;
        half_product    <= half_sum;
        half_pair       <= half_product;
        half_round      <= half_pair;
        half_result     <= half_round;
        channel_sum     <= operand_channel;
        channel_product <= channel_sum;
        channel_pair    <= channel_product;
        channel_round   <= channel_pair;
        channel_result  <= channel_round;
    end

    // stage clocks
    wire sum_clk, product_clk, pair_clk, round_clk, result_clk;

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (operand_valid | rst),
        .test_enable(scan_en),
        .gclk       (sum_clk)
    );

    clock_gate u_product_gate (
        .clk        (clk),
        .enable     (valid_sum | rst),
        .test_enable(scan_en),
        .gclk       (product_clk)
    );

    clock_gate u_pair_gate (
        .clk        (clk),
        .enable     (valid_product | rst),
        .test_enable(scan_en),
        .gclk       (pair_clk)
    );

    clock_gate u_round_gate (
        .clk        (clk),
        .enable     (valid_pair | rst),
        .test_enable(scan_en),
        .gclk       (round_clk)
    );

    clock_gate u_result_gate (
        .clk        (clk),
        .enable     (valid_round | rst),
        .test_enable(scan_en),
        .gclk       (result_clk)
    );

    // shared lanes
    wire [8*L-1:0] result;

    genvar lane;

    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : lanes
            wire [1:0] pick = channel + lane;
            reg  [31:0] sum;
            reg  [31:0] bias;
            reg  [15:0] scale;
            reg  [4:0]  shift;

            always @(posedge operand_clk) begin
                sum   <= head_sum[32*pick +: 32];
                bias  <= head_half ? bias1[32*pick +: 32] : bias0[32*pick +: 32];
                scale <= head_half ? scale1[16*pick +: 16] : scale0[16*pick +: 16];
                shift <= head_half ? shift1[5*pick +: 5] : shift0[5*pick +: 5];
            end

            requant_lane u_lane (
                .sum_clk    (sum_clk),
                .product_clk(product_clk),
                .pair_clk   (pair_clk),
                .round_clk  (round_clk),
                .output_clk (result_clk),
                .acc        (sum),
                .bias       (bias),
                .scale      (scale),
                .shift      (shift),
                .result     (result[8*lane +: 8])
            );
        end
    endgenerate

    // beat assembler
    // The column's last results go to the FIFO straight from the lanes.
    reg  [23:0] beat;
    wire [31:0] assembled;
    wire        assemble_clk;

    genvar position;

    generate
        for (position = 0; position < 4; position = position + 1) begin : bytes
            wire [1:0]     offset  = position - channel_result;
            wire [8*L-1:0] shifted = result >> (8 * offset);
            wire [7:0]     held;

            if (position < 3) begin : stored
                assign held = beat[8*position +: 8];
            end else begin : open
                assign held = 8'd0;
            end

            assign assembled[8*position +: 8] = (offset < L) ? shifted[7:0] : held;
        end
    endgenerate

    clock_gate u_assemble_gate (
        .clk        (clk),
        .enable     ((valid_result & ~end_result) | rst),
        .test_enable(scan_en),
        .gclk       (assemble_clk)
    );

    always @(posedge assemble_clk) begin
        beat <= assembled[23:0];
    end

    assign out_valid = valid_result & end_result;
    assign out_data  = assembled;

    // The half's descriptor stays in use until its frame's last beat is in
    // the FIFO.
    assign release_half = {out_valid & last_result & half_result, out_valid & last_result & ~half_result};

endmodule
