// Write-data buffer
module oce_write_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         wb_valid,
    output reg          wb_ready,
    input  wire [7:0]   wb_addr,
    input  wire [127:0] wb_data,

    input  wire         wr_issued,
    input  wire [5:0]   wr_entry,

    output reg  [127:0] mc_wdata,
    output reg          mc_wdata_valid,
    output reg          mc_wdata_last,
    input  wire         mc_wdata_ready,

    output reg          wack,
    output reg  [5:0]   wack_entry,

    output wire         wdb_ce,
    output wire         wdb_we,
    output wire [7:0]   wdb_addr,
    output wire [127:0] wdb_wdata,
    input  wire [127:0] wdb_rdata
);

    integer i;

    // Issued-write order
    reg  [383:0] order_entry;
    reg  [5:0]   order_head;
    reg  [5:0]   order_tail;
    reg  [6:0]   order_count;
    reg  [1:0]   read_beat;
    wire [5:0]   head_entry;

    assign head_entry = order_entry[6*order_head +: 6];

    // Egress read pipeline
    reg  [1:0]   held;
    reg          land_valid;
    reg          land_last;
    reg  [5:0]   land_entry;
    reg  [127:0] stage0_data;
    reg          stage0_last;
    reg  [5:0]   stage0_entry;
    reg  [127:0] stage1_data;
    reg          stage1_last;
    reg  [5:0]   stage1_entry;
    reg          stage_wr;
    reg          stage_rd;
    reg  [1:0]   stage_count;
    reg  [5:0]   out_entry;
    reg          egress_first;

    // Arbitrate the buffer port
    wire read_want;
    wire commit_go;
    wire egress_go;

    assign read_want = (order_count != 7'd0) && (held != 2'd3);
    assign commit_go = wb_valid && wb_ready;
    assign egress_go = read_want && !commit_go;

    assign wdb_ce    = commit_go || egress_go;
    assign wdb_we    = commit_go;
    assign wdb_addr  = commit_go ? wb_addr : {head_entry, read_beat};
    assign wdb_wdata = wb_data;

    // Compute next state
    wire       order_pop;
    wire       out_load;
    wire       out_xfer;
    wire       stage_pop;
    wire [6:0] order_count_next;
    wire [1:0] held_next;
    wire       egress_first_next;
    wire       read_want_next;

    assign order_pop         = egress_go && (read_beat == 2'd3);
    assign out_xfer          = mc_wdata_valid && mc_wdata_ready;
    assign out_load          = !mc_wdata_valid || mc_wdata_ready;
    assign stage_pop         = out_load && (stage_count != 2'd0);
    assign order_count_next  = order_count + {6'd0, wr_issued} - {6'd0, order_pop};
    assign held_next         = held + {1'b0, egress_go} - {1'b0, out_xfer};
    assign egress_first_next = (read_want && wb_valid) ? !egress_first : egress_first;
    assign read_want_next    = (order_count_next != 7'd0) && (held_next != 2'd3);

    // Keep ready registered so that it is low in reset
    always @(posedge clk) begin
        if (!rst_n) begin
            wb_ready     <= 1'b0;
            egress_first <= 1'b0;
        end else begin
            wb_ready     <= !(read_want_next && egress_first_next);
            egress_first <= egress_first_next;
        end
    end

    // Append issued writes
    always @(posedge clk) begin
        if (!rst_n) begin
            order_entry <= 384'd0;
            order_tail  <= 6'd0;
        end else if (wr_issued) begin
            for (i = 0; i < 64; i = i + 1) begin
                if (order_tail == i[5:0]) begin
                    order_entry[6*i +: 6] <= wr_entry;
                end
            end
            order_tail <= order_tail + 6'd1;
        end
    end

    // Step through the head line
    always @(posedge clk) begin
        if (!rst_n) begin
            order_head  <= 6'd0;
            order_count <= 7'd0;
            read_beat   <= 2'd0;
            held        <= 2'd0;
        end else begin
            order_count <= order_count_next;
            held        <= held_next;
            if (egress_go) begin
                read_beat <= read_beat + 2'd1;
            end
            if (order_pop) begin
                order_head <= order_head + 6'd1;
            end
        end
    end

    // Track the read in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            land_valid <= 1'b0;
            land_last  <= 1'b0;
            land_entry <= 6'd0;
        end else begin
            land_valid <= egress_go;
            land_last  <= (read_beat == 2'd3);
            land_entry <= head_entry;
        end
    end

    // Capture read data
    always @(posedge clk) begin
        if (!rst_n) begin
            stage0_data  <= 128'd0;
            stage0_last  <= 1'b0;
            stage0_entry <= 6'd0;
        end else if (land_valid && !stage_wr) begin
            stage0_data  <= wdb_rdata;
            stage0_last  <= land_last;
            stage0_entry <= land_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_data  <= 128'd0;
            stage1_last  <= 1'b0;
            stage1_entry <= 6'd0;
        end else if (land_valid && stage_wr) begin
            stage1_data  <= wdb_rdata;
            stage1_last  <= land_last;
            stage1_entry <= land_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_wr    <= 1'b0;
            stage_rd    <= 1'b0;
            stage_count <= 2'd0;
        end else begin
            stage_count <= stage_count + {1'b0, land_valid} - {1'b0, stage_pop};
            if (land_valid) begin
                stage_wr <= !stage_wr;
            end
            if (stage_pop) begin
                stage_rd <= !stage_rd;
            end
        end
    end

    // Load the output registers
    always @(posedge clk) begin
        if (!rst_n) begin
            mc_wdata       <= 128'd0;
            mc_wdata_valid <= 1'b0;
            mc_wdata_last  <= 1'b0;
            out_entry      <= 6'd0;
        end else if (out_load) begin
            mc_wdata_valid <= stage_count != 2'd0;
            if (stage_count != 2'd0) begin
                mc_wdata      <= stage_rd ? stage1_data : stage0_data;
                mc_wdata_last <= stage_rd ? stage1_last : stage0_last;
                out_entry     <= stage_rd ? stage1_entry : stage0_entry;
            end
        end
    end

    // Acknowledge the line
    always @(posedge clk) begin
        if (!rst_n) begin
            wack       <= 1'b0;
            wack_entry <= 6'd0;
        end else begin
            wack       <= out_xfer && mc_wdata_last;
            wack_entry <= out_entry;
        end
    end

endmodule
