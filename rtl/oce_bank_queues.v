// Bank-group command queues

module oce_bank_queues (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        q_push,
    input  wire [1:0]  q_bank,
    input  wire [63:0] q_data,

    output reg  [63:0] mc_cmd_data,
    output reg         mc_cmd_valid,
    input  wire        mc_cmd_ready,

    output reg         wr_issued,
    output reg  [5:0]  wr_entry,

    output wire        cmdq0_we,
    output wire [5:0]  cmdq0_waddr,
    output wire [63:0] cmdq0_wdata,
    output wire        cmdq0_re,
    output wire [5:0]  cmdq0_raddr,
    input  wire [63:0] cmdq0_rdata,

    output wire        cmdq1_we,
    output wire [5:0]  cmdq1_waddr,
    output wire [63:0] cmdq1_wdata,
    output wire        cmdq1_re,
    output wire [5:0]  cmdq1_raddr,
    input  wire [63:0] cmdq1_rdata,

    output wire        cmdq2_we,
    output wire [5:0]  cmdq2_waddr,
    output wire [63:0] cmdq2_wdata,
    output wire        cmdq2_re,
    output wire [5:0]  cmdq2_raddr,
    input  wire [63:0] cmdq2_rdata,

    output wire        cmdq3_we,
    output wire [5:0]  cmdq3_waddr,
    output wire [63:0] cmdq3_wdata,
    output wire        cmdq3_re,
    output wire [5:0]  cmdq3_raddr,
    input  wire [63:0] cmdq3_rdata
);

    wire [3:0]   queue_we;
    wire [23:0]  queue_waddr;
    wire [3:0]   queue_re;
    wire [23:0]  queue_raddr;
    wire [255:0] queue_rdata;

    wire [3:0]   head_valid;
    wire [255:0] head_data;
    wire [3:0]   head_take;

    reg  [1:0]   last_bank;
    reg  [1:0]   pick;
    wire         load_out;

    // Regfile pins
    assign cmdq0_we    = queue_we[0];
    assign cmdq0_waddr = queue_waddr[5:0];
    assign cmdq0_wdata = q_data;
    assign cmdq0_re    = queue_re[0];
    assign cmdq0_raddr = queue_raddr[5:0];

    assign cmdq1_we    = queue_we[1];
    assign cmdq1_waddr = queue_waddr[11:6];
    assign cmdq1_wdata = q_data;
    assign cmdq1_re    = queue_re[1];
    assign cmdq1_raddr = queue_raddr[11:6];

    assign cmdq2_we    = queue_we[2];
    assign cmdq2_waddr = queue_waddr[17:12];
    assign cmdq2_wdata = q_data;
    assign cmdq2_re    = queue_re[2];
    assign cmdq2_raddr = queue_raddr[17:12];

    assign cmdq3_we    = queue_we[3];
    assign cmdq3_waddr = queue_waddr[23:18];
    assign cmdq3_wdata = q_data;
    assign cmdq3_re    = queue_re[3];
    assign cmdq3_raddr = queue_raddr[23:18];

    assign queue_rdata = {cmdq3_rdata, cmdq2_rdata, cmdq1_rdata, cmdq0_rdata};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : queue
            reg  [6:0]  write_ptr;
            reg  [6:0]  read_ptr;
            reg         read_pending;
            reg         head_full;
            reg  [63:0] head_word;
            wire        push_here;
            wire        unread;
            wire [6:0]  fill;

            assign push_here = q_push & (q_bank == q);
            assign unread = write_ptr != read_ptr;
            assign fill = write_ptr - read_ptr;

            assign queue_we[q] = push_here;
            assign queue_waddr[6*q+5:6*q] = write_ptr[5:0];
            assign queue_re[q] = unread & ~read_pending & ~head_full;
            assign queue_raddr[6*q+5:6*q] = read_ptr[5:0];

            assign head_valid[q] = head_full;
            assign head_data[64*q+63:64*q] = head_word;

            // Count pushes
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_ptr <= 7'd0;
                end else if (push_here) begin
                    write_ptr <= write_ptr + 7'd1;
                end
            end

            // Prefetch the head word
            always @(posedge clk) begin
                if (!rst_n) begin
                    read_ptr <= 7'd0;
                    read_pending <= 1'b0;
                end else begin
                    read_pending <= queue_re[q];
                    if (queue_re[q]) begin
                        read_ptr <= read_ptr + 7'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_word <= 64'd0;
                end else if (read_pending) begin
                    head_word <= queue_rdata[64*q+63:64*q];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_full <= 1'b0;
                end else if (read_pending) begin
                    head_full <= 1'b1;
                end else if (head_take[q]) begin
                    head_full <= 1'b0;
                end
            end

            // Check for overflow
            always @(posedge clk) begin
                if (rst_n && push_here) begin
                    assert (fill != 7'd64);
                end
            end
        end
    endgenerate

    // Pick the next bank after the last one served
    always @(*) begin
        pick = last_bank;
        if (head_valid[last_bank + 2'd3]) begin
            pick = last_bank + 2'd3;
        end
        if (head_valid[last_bank + 2'd2]) begin
            pick = last_bank + 2'd2;
        end
        if (head_valid[last_bank + 2'd1]) begin
            pick = last_bank + 2'd1;
        end
    end

    // Load the output register on a transfer or while empty
    assign load_out = (|head_valid) & (~mc_cmd_valid | mc_cmd_ready);
    assign head_take = {4{load_out}} & (4'd1 << pick);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_bank <= 2'd0;
        end else if (load_out) begin
            last_bank <= pick;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mc_cmd_valid <= 1'b0;
        end else if (load_out) begin
            mc_cmd_valid <= 1'b1;
        end else if (mc_cmd_ready) begin
            mc_cmd_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mc_cmd_data <= 64'd0;
        end else if (load_out) begin
            mc_cmd_data <= head_data[64*pick +: 64];
        end
    end

    // Report write commands to the write buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_issued <= 1'b0;
            wr_entry <= 6'd0;
        end else begin
            wr_issued <= mc_cmd_valid & mc_cmd_ready & mc_cmd_data[34];
            wr_entry <= mc_cmd_data[40:35];
        end
    end

endmodule
