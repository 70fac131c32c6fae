// Reorder table
module oce_reorder (
    input  wire         clk,
    input  wire         rst_n,

    output reg          free_valid,
    output reg  [5:0]   free_entry,
    input  wire         alloc,
    input  wire         alloc_write,
    input  wire [7:0]   alloc_id,
    input  wire [1:0]   alloc_bank,
    input  wire [31:0]  alloc_addr,

    input  wire         wack,
    input  wire [5:0]   wack_entry,

    input  wire [127:0] mc_rdata,
    input  wire [5:0]   mc_rdata_tag,
    input  wire         mc_rdata_valid,
    input  wire         mc_rdata_last,
    output reg          mc_rdata_ready,

    output reg          stray,

    input  wire         slot_pre,
    input  wire         slot_start,
    output reg          pick_valid,
    output reg  [5:0]   pick_entry,
    output reg          pick_write,
    output reg  [7:0]   pick_id,
    output reg  [1:0]   pick_bank,
    output reg  [31:0]  pick_addr,
    input  wire         pick_take,
    input  wire         release_valid,
    input  wire [5:0]   release_entry,

    input  wire         rob_rd,
    input  wire [7:0]   rob_rd_addr,
    output reg  [127:0] rob_rd_data,
    output reg          rob_rd_valid,

    output wire         rob_ce,
    output wire         rob_we,
    output wire [7:0]   rob_addr,
    output wire [127:0] rob_wdata,
    input  wire [127:0] rob_rdata
);

    integer i;
    genvar  g;

    // Position of the oldest of four candidates, each {valid, rank}
    function [2:0] oldest_position;
        input [27:0] candidates;
        reg   [6:0]  low;
        reg   [6:0]  high;
        reg          low_pos;
        reg          high_pos;
        begin
            low_pos  = !(candidates[6] && (!candidates[13] || (candidates[5:0] < candidates[12:7])));
            high_pos = !(candidates[20] && (!candidates[27] || (candidates[19:14] < candidates[26:21])));
            low      = low_pos ? candidates[13:7] : candidates[6:0];
            high     = high_pos ? candidates[27:21] : candidates[20:14];
            if (low[6] && (!high[6] || (low[5:0] < high[5:0]))) begin
                oldest_position = {1'b1, 1'b0, low_pos};
            end else begin
                oldest_position = {high[6], 1'b1, high_pos};
            end
        end
    endfunction

    // Entry state
    reg  [63:0]   busy;
    reg  [63:0]   write;
    reg  [63:0]   complete;
    reg  [63:0]   sending;
    reg  [383:0]  rank;
    reg  [511:0]  entry_id;
    reg  [127:0]  entry_bank;
    reg  [2047:0] entry_addr;
    reg  [5:0]    live_count;

    // Release pipeline
    reg           free_pending;
    reg  [5:0]    free_pending_entry;
    reg  [5:0]    free_pending_rank;

    // Read-data intake
    reg  [127:0]  skid0_data;
    reg  [5:0]    skid0_tag;
    reg           skid0_last;
    reg  [127:0]  skid1_data;
    reg  [5:0]    skid1_tag;
    reg           skid1_last;
    reg           skid_wr;
    reg           skid_rd;
    reg  [1:0]    skid_count;
    reg  [1:0]    line_beat;
    reg           line_keep;
    reg           read_pending;

    // Select the intake head
    wire [127:0]  head_data;
    wire [5:0]    head_tag;
    wire          head_last;
    wire          head_valid;
    wire [63:0]   waiting;
    wire          head_keep;
    wire          drain;
    wire          intake_write;
    wire          intake_done;

    assign head_data    = skid_rd ? skid1_data : skid0_data;
    assign head_tag     = skid_rd ? skid1_tag : skid0_tag;
    assign head_last    = skid_rd ? skid1_last : skid0_last;
    assign head_valid   = skid_count != 2'd0;
    assign waiting      = busy & ~write & ~complete;
    assign head_keep    = (line_beat == 2'd0) ? waiting[head_tag] : line_keep;
    assign drain        = head_valid && !rob_rd;
    assign intake_write = drain && head_keep;
    assign intake_done  = intake_write && head_last;

    // Share the macro port, transmit reads first
    assign rob_ce    = rob_rd || intake_write;
    assign rob_we    = !rob_rd;
    assign rob_addr  = rob_rd ? rob_rd_addr : {head_tag, line_beat};
    assign rob_wdata = head_data;

    // Decode the per-entry events
    wire          alloc_go;
    wire          take_go;
    wire [63:0]   alloc_hit;
    wire [63:0]   done_hit;
    wire [63:0]   wack_hit;
    wire [63:0]   take_hit;
    wire [63:0]   free_hit;
    wire [5:0]    new_rank;

    assign alloc_go  = alloc && free_valid;
    assign take_go   = pick_take && slot_start && pick_valid;
    generate
        for (g = 0; g < 64; g = g + 1) begin : decode
            assign alloc_hit[g] = alloc_go && (free_entry == g);
            assign done_hit[g]  = intake_done && (head_tag == g);
            assign wack_hit[g]  = wack && (wack_entry == g);
            assign take_hit[g]  = take_go && (pick_entry == g);
            assign free_hit[g]  = free_pending && (free_pending_entry == g);
        end
    endgenerate
    assign new_rank  = live_count - {5'd0, free_pending};

    // Update entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 64'd0;
            write    <= 64'd0;
            complete <= 64'd0;
            sending  <= 64'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (alloc_hit[i]) begin
                    busy[i]     <= 1'b1;
                    write[i]    <= alloc_write;
                    complete[i] <= 1'b0;
                    sending[i]  <= 1'b0;
                end else if (free_hit[i]) begin
                    busy[i]     <= 1'b0;
                    complete[i] <= 1'b0;
                    sending[i]  <= 1'b0;
                end else begin
                    if (done_hit[i] || (wack_hit[i] && busy[i] && write[i])) begin
                        complete[i] <= 1'b1;
                    end
                    if (take_hit[i]) begin
                        sending[i] <= 1'b1;
                    end
                end
            end
        end
    end

    // Keep allocation ranks dense, so the oldest live entry has rank 0. The
    // count wraps to zero only when the table is full and nothing can be taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            rank       <= 384'd0;
            live_count <= 6'd0;
        end else begin
            live_count <= live_count + {5'd0, alloc_go} - {5'd0, free_pending};
            for (i = 0; i < 64; i = i + 1) begin
                if (alloc_hit[i]) begin
                    rank[6*i +: 6] <= new_rank;
                end else if (free_pending && busy[i] && (rank[6*i +: 6] > free_pending_rank)) begin
                    rank[6*i +: 6] <= rank[6*i +: 6] - 6'd1;
                end
            end
        end
    end

    // Store request fields
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_id   <= 512'd0;
            entry_bank <= 128'd0;
            entry_addr <= 2048'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (alloc_hit[i]) begin
                    entry_id[8*i +: 8]    <= alloc_id;
                    entry_bank[2*i +: 2]  <= alloc_bank;
                    entry_addr[32*i +: 32] <= alloc_addr;
                end
            end
        end
    end

    // Free a released entry one cycle later, with its rank looked up first
    always @(posedge clk) begin
        if (!rst_n) begin
            free_pending       <= 1'b0;
            free_pending_entry <= 6'd0;
            free_pending_rank  <= 6'd0;
        end else begin
            free_pending       <= release_valid;
            free_pending_entry <= release_entry;
            free_pending_rank  <= rank[6*release_entry +: 6];
        end
    end

    // Find the lowest free entry
    wire [6:0] free_level0 [0:63];
    wire [6:0] free_level1 [0:31];
    wire [6:0] free_level2 [0:15];
    wire [6:0] free_level3 [0:7];
    wire [6:0] free_level4 [0:3];
    wire [6:0] free_level5 [0:1];
    wire [6:0] free_level6;

    generate
        for (g = 0; g < 64; g = g + 1) begin : free_leaf
            assign free_level0[g] = {!busy[g], g[5:0]};
        end
        for (g = 0; g < 32; g = g + 1) begin : free_node1
            assign free_level1[g] = free_level0[2*g][6] ? free_level0[2*g] : free_level0[2*g+1];
        end
        for (g = 0; g < 16; g = g + 1) begin : free_node2
            assign free_level2[g] = free_level1[2*g][6] ? free_level1[2*g] : free_level1[2*g+1];
        end
        for (g = 0; g < 8; g = g + 1) begin : free_node3
            assign free_level3[g] = free_level2[2*g][6] ? free_level2[2*g] : free_level2[2*g+1];
        end
        for (g = 0; g < 4; g = g + 1) begin : free_node4
            assign free_level4[g] = free_level3[2*g][6] ? free_level3[2*g] : free_level3[2*g+1];
        end
        for (g = 0; g < 2; g = g + 1) begin : free_node5
            assign free_level5[g] = free_level4[2*g][6] ? free_level4[2*g] : free_level4[2*g+1];
        end
    endgenerate

    assign free_level6 = free_level5[0][6] ? free_level5[0] : free_level5[1];

    // Hold each offer until it is taken, then skip a cycle so the search
    // no longer sees the entry just taken as free
    always @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_entry <= 6'd0;
        end else if (alloc_go) begin
            free_valid <= 1'b0;
        end else if (!free_valid) begin
            free_valid <= free_level6[6];
            free_entry <= free_level6[5:0];
        end
    end

    // Take read data into the skid buffer
    wire arrive;
    wire [1:0] skid_count_next;

    assign arrive          = mc_rdata_valid && mc_rdata_ready;
    assign skid_count_next = skid_count + {1'b0, arrive} - {1'b0, drain};

    always @(posedge clk) begin
        if (!rst_n) begin
            skid0_data <= 128'd0;
            skid0_tag  <= 6'd0;
            skid0_last <= 1'b0;
        end else if (arrive && !skid_wr) begin
            skid0_data <= mc_rdata;
            skid0_tag  <= mc_rdata_tag;
            skid0_last <= mc_rdata_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid1_data <= 128'd0;
            skid1_tag  <= 6'd0;
            skid1_last <= 1'b0;
        end else if (arrive && skid_wr) begin
            skid1_data <= mc_rdata;
            skid1_tag  <= mc_rdata_tag;
            skid1_last <= mc_rdata_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_wr        <= 1'b0;
            skid_rd        <= 1'b0;
            skid_count     <= 2'd0;
            mc_rdata_ready <= 1'b0;
        end else begin
            skid_count     <= skid_count_next;
            mc_rdata_ready <= skid_count_next != 2'd2;
            if (arrive) begin
                skid_wr <= !skid_wr;
            end
            if (drain) begin
                skid_rd <= !skid_rd;
            end
        end
    end

    // Follow the line and drop strays
    always @(posedge clk) begin
        if (!rst_n) begin
            line_beat <= 2'd0;
            line_keep <= 1'b0;
            stray     <= 1'b0;
        end else begin
            stray <= drain && (line_beat == 2'd0) && !waiting[head_tag];
            if (drain) begin
                line_beat <= head_last ? 2'd0 : line_beat + 2'd1;
                if (line_beat == 2'd0) begin
                    line_keep <= waiting[head_tag];
                end
            end
        end
    end

    // Register transmit read data
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rob_rd_valid <= 1'b0;
            rob_rd_data  <= 128'd0;
        end else begin
            read_pending <= rob_rd;
            rob_rd_valid <= read_pending;
            if (read_pending) begin
                rob_rd_data <= rob_rdata;
            end
        end
    end

    // Delay slot_pre so the search sees completions up to cycle B - 7
    reg  [3:0] search_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            search_step <= 4'd0;
        end else begin
            search_step <= {search_step[2:0], slot_pre};
        end
    end

    // Search stage 1, groups of four
    reg  [15:0] stage1_valid;
    reg  [95:0] stage1_rank;
    reg  [31:0] stage1_index;
    wire [63:0] eligible;

    assign eligible = busy & complete & ~sending;

    generate
        for (g = 0; g < 16; g = g + 1) begin : search1
            wire [2:0] best;

            assign best = oldest_position({eligible[4*g+3], rank[24*g + 18 +: 6],
                                          eligible[4*g+2], rank[24*g + 12 +: 6],
                                          eligible[4*g+1], rank[24*g + 6 +: 6],
                                          eligible[4*g],   rank[24*g +: 6]});

            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1_valid[g]        <= 1'b0;
                    stage1_rank[6*g +: 6]  <= 6'd0;
                    stage1_index[2*g +: 2] <= 2'd0;
                end else begin
                    stage1_valid[g]        <= best[2];
                    stage1_rank[6*g +: 6]  <= rank[24*g + 6*best[1:0] +: 6];
                    stage1_index[2*g +: 2] <= best[1:0];
                end
            end
        end
    endgenerate

    // Search stage 2, groups of sixteen
    reg  [3:0]  stage2_valid;
    reg  [23:0] stage2_rank;
    reg  [15:0] stage2_index;

    generate
        for (g = 0; g < 4; g = g + 1) begin : search2
            wire [2:0] best;

            assign best  = oldest_position({stage1_valid[4*g+3], stage1_rank[24*g + 18 +: 6],
                                           stage1_valid[4*g+2], stage1_rank[24*g + 12 +: 6],
                                           stage1_valid[4*g+1], stage1_rank[24*g + 6 +: 6],
                                           stage1_valid[4*g],   stage1_rank[24*g +: 6]});

            always @(posedge clk) begin
                if (!rst_n) begin
                    stage2_valid[g]        <= 1'b0;
                    stage2_rank[6*g +: 6]  <= 6'd0;
                    stage2_index[4*g +: 4] <= 4'd0;
                end else begin
                    stage2_valid[g]        <= best[2];
                    stage2_rank[6*g +: 6]  <= stage1_rank[24*g + 6*best[1:0] +: 6];
                    stage2_index[4*g +: 4] <= {best[1:0], stage1_index[8*g + 2*best[1:0] +: 2]};
                end
            end
        end
    endgenerate

    // Search stage 3, the whole table
    reg        stage3_valid;
    reg  [5:0] stage3_index;
    wire [2:0] final_best;

    assign final_best = oldest_position({stage2_valid[3], stage2_rank[23:18],
                                        stage2_valid[2], stage2_rank[17:12],
                                        stage2_valid[1], stage2_rank[11:6],
                                        stage2_valid[0], stage2_rank[5:0]});

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_index <= 6'd0;
        end else begin
            stage3_valid <= final_best[2];
            stage3_index <= {final_best[1:0], stage2_index[4*final_best[1:0] +: 4]};
        end
    end

    // Present the choice from cycle B - 3 until it is taken
    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_entry <= 6'd0;
            pick_write <= 1'b0;
            pick_id    <= 8'd0;
            pick_bank  <= 2'd0;
            pick_addr  <= 32'd0;
        end else if (search_step[3]) begin
            pick_valid <= stage3_valid;
            pick_entry <= stage3_index;
            pick_write <= write[stage3_index];
            pick_id    <= entry_id[8*stage3_index +: 8];
            pick_bank  <= entry_bank[2*stage3_index +: 2];
            pick_addr  <= entry_addr[32*stage3_index +: 32];
        end else if (take_go) begin
            pick_valid <= 1'b0;
        end
    end

endmodule
