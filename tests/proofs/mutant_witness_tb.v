// Mutant witness bench

`timescale 1ns/1ps

module mutant_witness_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    always #0.5 clk = ~clk;
    always #2.0 reg_clk = ~reg_clk;

    reg         act_valid = 1'b0;
    reg  [31:0] act_data = 32'd0;
    reg         krn_valid = 1'b0;
    reg  [63:0] krn_data = 64'd0;
    wire        act_ready;
    wire        krn_ready;
    wire        res_valid;
    wire [31:0] res_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    bellbird_dwc dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .act_valid(act_valid),
        .act_ready(act_ready),
        .act_data (act_data),
        .krn_valid(krn_valid),
        .krn_ready(krn_ready),
        .krn_data (krn_data),
        .res_valid(res_valid),
        .res_ready(1'b1),
        .res_data (res_data),
        .reg_clk  (reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req  (1'b0),
        .reg_we   (1'b0),
        .reg_addr (6'd0),
        .reg_wdata(32'd0),
        .reg_ack  (reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en  (1'b0),
        .test_mode(1'b0),
        .scan_in  (16'd0),
        .scan_out (scan_out)
    );

    // case and run arguments
    reg  [31:0] header  [0:1023];
    reg  [63:0] kernels [0:4095];
    reg  [31:0] inputs  [0:8191];
    reg  [31:0] results [0:8191];
    string      case_name;
    string      log_name;
    integer     duty;
    integer     seed;
    integer     resets;
    integer     log_file;
    integer     kernel_count;
    integer     input_count;
    integer     result_count;

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "long";
        if (!$value$plusargs("log=%s", log_name)) log_name = "witness.log";
        if (!$value$plusargs("duty=%d", duty)) duty = 100;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("resets=%d", resets)) resets = 0;
        $readmemh({"tests/cases/", case_name, "_hdr.hex"}, header);
        $readmemh({"tests/cases/", case_name, "_krn.hex"}, kernels);
        $readmemh({"tests/cases/", case_name, "_act.hex"}, inputs);
        $readmemh({"tests/cases/", case_name, "_res.hex"}, results);
        kernel_count = header[1];
        input_count  = header[2];
        result_count = header[3];
        log_file = $fopen(log_name, "w");
        $display("witness: case %s, %0d results, input duty %0d%%, seed %0d, resets %0d", case_name, result_count, duty,
                 seed, resets);

        repeat (8) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    end

    // Drive both streams from the case. The inputs stop at the first reset
    // that the run applies.
    integer cycle = 0;
    integer kernel_next = 0;
    integer input_next = 0;
    integer result_next = 0;
    integer mismatches = 0;
    integer first_mismatch = -1;
    reg     stopped = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (krn_valid && krn_ready) begin
            kernel_next = kernel_next + 1;
        end
        krn_valid <= rst_n && !stopped && kernel_next < kernel_count;
        krn_data  <= kernels[kernel_next];

        if (act_valid && act_ready) begin
            input_next = input_next + 1;
        end
        if (!(act_valid && !act_ready)) begin
            act_valid <= rst_n && !stopped && input_next < input_count && ($unsigned($random(seed)) % 100) < duty;
            act_data  <= inputs[input_next];
        end
    end

    // check each result and log every port in every cycle
    always @(posedge clk) begin
        $fdisplay(log_file, "%0d res_valid %b res_data %h act_ready %b krn_ready %b reg_ack %b reg_rdata %h", cycle,
                  res_valid, res_data, act_ready, krn_ready, reg_ack, reg_rdata);

        if (res_valid && !stopped) begin
            if (res_data !== results[result_next]) begin
                mismatches = mismatches + 1;
                if (first_mismatch < 0) begin
                    first_mismatch = result_next;
                end
            end
            result_next = result_next + 1;
        end
    end

    // Pulse rst_n twice at the minimum length, the first time while a
    // column is being issued to the lane, with the requantizer idle between.
    integer reset_cycle = -1;

    always @(posedge clk) begin
        if (resets != 0 && reset_cycle < 0 && cycle >= 2000 && dut.u_requant.channel == 2'd3) begin
            reset_cycle = cycle;
            stopped <= 1'b1;
            $display("witness: rst_n falls at cycle %0d and %0d for 4 cycles each", cycle, cycle + 7);
        end
        if (reset_cycle >= 0) begin
            rst_n <= !((cycle >= reset_cycle && cycle < reset_cycle + 4) || (cycle >= reset_cycle + 7 && cycle < reset_cycle + 11));
        end
    end

    // finish
    always @(posedge clk) begin
        if ((resets == 0 && result_next == result_count) || (reset_cycle >= 0 && cycle == reset_cycle + 40) || cycle == 100000) begin
            if (mismatches == 0) begin
                $display("witness: %0d of %0d results received, 0 mismatched, %0d cycles", result_next, result_count, cycle);
            end else begin
                $display("witness: %0d of %0d results received, %0d mismatched from result %0d, %0d cycles", result_next,
                         result_count, mismatches, first_mismatch, cycle);
            end
            $fclose(log_file);
            $finish;
        end
    end

endmodule
