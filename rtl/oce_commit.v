// Command commit from staging

module oce_commit (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         stage_push,
    output reg          stage_pop,
    output reg          stage_re,
    output reg  [5:0]   stage_raddr,
    input  wire [127:0] stage_rdata,

    input  wire         free_valid,
    input  wire [5:0]   free_entry,
    output reg          alloc,
    output reg          alloc_write,
    output reg  [7:0]   alloc_id,
    output reg  [1:0]   alloc_bank,
    output reg  [31:0]  alloc_addr,

    output reg          wb_valid,
    input  wire         wb_ready,
    output reg  [7:0]   wb_addr,
    output reg  [127:0] wb_data,

    output reg          q_push,
    output reg  [1:0]   q_bank,
    output reg  [63:0]  q_data
);

    localparam [3:0] IDLE         = 4'd0;
    localparam [3:0] READ_CMD     = 4'd1;
    localparam [3:0] CAPTURE_CMD  = 4'd2;
    localparam [3:0] DECODE       = 4'd3;
    localparam [3:0] WAIT_ENTRY   = 4'd4;
    localparam [3:0] ALLOCATE     = 4'd5;
    localparam [3:0] READ_BEAT    = 4'd6;
    localparam [3:0] CAPTURE_BEAT = 4'd7;
    localparam [3:0] WRITE_BEAT   = 4'd8;
    localparam [3:0] PUSH         = 4'd9;
    localparam [3:0] POP          = 4'd10;

    reg [3:0]   state;
    reg [3:0]   staged;
    reg [2:0]   head;
    reg [1:0]   beat;
    reg [5:0]   entry;
    reg [17:0]  command_head;
    reg [31:0]  command_addr;

    // Count staged packets
    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 4'd0;
        end else if (stage_push & ~stage_pop) begin
            staged <= staged + 4'd1;
        end else if (stage_pop & ~stage_push) begin
            staged <= staged - 4'd1;
        end
    end

    // Sequence one packet
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            head <= 3'd0;
            beat <= 2'd0;
            entry <= 6'd0;
            stage_pop <= 1'b0;
            stage_re <= 1'b0;
            stage_raddr <= 6'd0;
            alloc <= 1'b0;
            wb_valid <= 1'b0;
            wb_addr <= 8'd0;
            q_push <= 1'b0;
            q_bank <= 2'd0;
            q_data <= 64'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (staged != 4'd0) begin
                        stage_re <= 1'b1;
                        stage_raddr <= {head, 3'd0};
                        state <= READ_CMD;
                    end
                end

                READ_CMD: begin
                    stage_re <= 1'b0;
                    state <= CAPTURE_CMD;
                end

                CAPTURE_CMD: begin
                    state <= DECODE;
                end

                DECODE: begin
                    state <= WAIT_ENTRY;
                end

                WAIT_ENTRY: begin
                    if (free_valid) begin
                        alloc <= 1'b1;
                        state <= ALLOCATE;
                    end
                end

                // The reorder table takes free_entry in this cycle, so take the same value here.
                ALLOCATE: begin
                    alloc <= 1'b0;
                    entry <= free_entry;
                    q_bank <= alloc_bank;
                    q_data <= {23'd0, free_entry, alloc_write, alloc_bank, alloc_addr};
                    beat <= 2'd0;
                    if (alloc_write) begin
                        stage_re <= 1'b1;
                        stage_raddr <= {head, 3'd1};
                        state <= READ_BEAT;
                    end else begin
                        q_push <= 1'b1;
                        state <= PUSH;
                    end
                end

                READ_BEAT: begin
                    stage_re <= 1'b0;
                    state <= CAPTURE_BEAT;
                end

                CAPTURE_BEAT: begin
                    wb_valid <= 1'b1;
                    wb_addr <= {entry, beat};
                    state <= WRITE_BEAT;
                end

                WRITE_BEAT: begin
                    if (wb_ready) begin
                        wb_valid <= 1'b0;
                        beat <= beat + 2'd1;
                        if (beat == 2'd3) begin
                            q_push <= 1'b1;
                            state <= PUSH;
                        end else begin
                            stage_re <= 1'b1;
                            stage_raddr <= {head, {1'b0, beat} + 3'd2};
                            state <= READ_BEAT;
                        end
                    end
                end

                PUSH: begin
                    q_push <= 1'b0;
                    stage_pop <= 1'b1;
                    head <= head + 3'd1;
                    state <= POP;
                end

                POP: begin
                    stage_pop <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Register staging read data
    always @(posedge clk) begin
        if (!rst_n) begin
            command_head <= 18'd0;
            command_addr <= 32'd0;
        end else if (state == CAPTURE_CMD) begin
            command_head <= stage_rdata[17:0];
            command_addr <= stage_rdata[63:32];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wb_data <= 128'd0;
        end else if (state == CAPTURE_BEAT) begin
            wb_data <= stage_rdata;
        end
    end

    // Decode the command block
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_write <= 1'b0;
            alloc_id <= 8'd0;
            alloc_bank <= 2'd0;
            alloc_addr <= 32'd0;
        end else if (state == DECODE) begin
            alloc_write <= command_head[7:0] == 8'd2;
            alloc_id <= command_head[15:8];
            alloc_bank <= command_head[17:16];
            alloc_addr <= {command_addr[7:0], command_addr[15:8], command_addr[23:16], command_addr[31:24]};
        end
    end

endmodule
