// Write buffer unit bench
`timescale 1ns / 1ps

module oce_write_buffer_tb;

    localparam int LINES = 400;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         wb_valid = 1'b0;
    logic         wb_ready;
    logic [7:0]   wb_addr = '0;
    logic [127:0] wb_data = '0;
    logic         wr_issued = 1'b0;
    logic [5:0]   wr_entry = '0;
    logic [127:0] mc_wdata;
    logic         mc_wdata_valid;
    logic         mc_wdata_last;
    logic         mc_wdata_ready = 1'b0;
    logic         wack;
    logic [5:0]   wack_entry;
    logic         wdb_ce;
    logic         wdb_we;
    logic [7:0]   wdb_addr;
    logic [127:0] wdb_wdata;
    logic [127:0] wdb_rdata;

    oce_write_buffer dut (.*);

    always #0.588 clk = !clk;

    int errors = 0;
    int cycle = 0;
    int run_start = 0;

    task automatic fail(input string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // Buffer macro: read data only in the cycle after a read
    logic [127:0] memory [0:255];

    always @(posedge clk) begin
        if (wdb_ce && wdb_we) begin
            memory[wdb_addr] <= wdb_wdata;
        end
        if (wdb_ce && !wdb_we) begin
            wdb_rdata <= memory[wdb_addr];
        end else begin
            wdb_rdata <= {4{$urandom}};
        end
    end

    // Stand-in for commit and the bank queues
    logic [127:0] line_data [0:63][0:3];
    bit           entry_busy [0:63];
    int           written [$];
    int           issued [$];
    int           writer_entry = -1;
    int           writer_beat = 0;
    int           lines_started = 0;
    int           lines_done = 0;
    int           stall_percent = 30;
    int           gap_percent = 30;
    bit           traffic = 1'b0;

    function automatic int pick_free_entry();
        int candidates [$];
        for (int e = 0; e < 64; e++) begin
            if (!entry_busy[e]) begin
                candidates.push_back(e);
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n || !traffic) begin
            wb_valid  <= 1'b0;
            wr_issued <= 1'b0;
        end else begin
            // Write line beats, holding each until it is taken
            if (wb_valid && wb_ready) begin
                writer_beat = writer_beat + 1;
                if (writer_beat == 4) begin
                    written.push_back(writer_entry);
                    writer_entry = -1;
                end
            end
            if (writer_entry < 0 && lines_started < LINES && $urandom_range(99) >= gap_percent) begin
                writer_entry = pick_free_entry();
                writer_beat = 0;
                if (writer_entry >= 0) begin
                    entry_busy[writer_entry] = 1'b1;
                    lines_started++;
                    for (int b = 0; b < 4; b++) begin
                        line_data[writer_entry][b] = {$urandom, $urandom, $urandom, $urandom};
                    end
                end
            end
            if (wb_valid && !wb_ready) begin
                wb_valid <= 1'b1;
            end else if (writer_entry >= 0 && $urandom_range(99) >= gap_percent) begin
                wb_valid <= 1'b1;
                wb_addr  <= {writer_entry[5:0], writer_beat[1:0]};
                wb_data  <= line_data[writer_entry][writer_beat];
            end else begin
                wb_valid <= 1'b0;
            end

            // Issue written lines in a shuffled order
            wr_issued <= 1'b0;
            if (written.size() > 0 && $urandom_range(3) == 0) begin
                int k;
                k = $urandom_range(written.size() - 1);
                wr_issued <= 1'b1;
                wr_entry  <= written[k][5:0];
                issued.push_back(written[k]);
                written.delete(k);
            end
        end
    end

    // Stand-in for the controller's write-data port
    int           beat_count = 0;
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [127:0] last_data;
    int           wack_due = -1;

    always @(posedge clk) begin
        mc_wdata_ready <= rst_n && ($urandom_range(99) >= stall_percent);
        if (!rst_n) begin
            beat_count = 0;
            last_valid <= 1'b0;
            wack_due = -1;
        end else begin
            if (last_valid && !last_ready) begin
                if (!mc_wdata_valid || mc_wdata !== last_data) begin
                    fail("write data changed while stalled");
                end
            end
            last_valid <= mc_wdata_valid;
            last_ready <= mc_wdata_ready;
            last_data  <= mc_wdata;

            if (wack) begin
                if (wack_due < 0) begin
                    fail("wack without a finished line");
                end else if (wack_entry != wack_due[5:0]) begin
                    fail($sformatf("wack for entry %0d, expected %0d", wack_entry, wack_due));
                end else begin
                    entry_busy[wack_due] = 1'b0;
                    lines_done++;
                end
                wack_due = -1;
            end else if (wack_due >= 0) begin
                fail("wack missing after the last beat");
                wack_due = -1;
            end

            if (mc_wdata_valid && mc_wdata_ready) begin
                if (issued.size() == 0) begin
                    fail("write data without an issued write");
                end else begin
                    if (mc_wdata !== line_data[issued[0]][beat_count]) begin
                        fail($sformatf("entry %0d beat %0d data mismatch", issued[0], beat_count));
                    end
                    if (mc_wdata_last !== (beat_count == 3)) begin
                        fail($sformatf("last flag wrong on beat %0d", beat_count));
                    end
                    beat_count++;
                    if (beat_count == 4) begin
                        beat_count = 0;
                        wack_due = issued[0];
                        issued.pop_front();
                    end
                end
            end
        end
    end

    // Ports stay closed from the first reset edge on
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !rst_n;
        if (!rst_n && reset_seen) begin
            if (wb_ready || mc_wdata_valid || wack) begin
                fail("a port is open during reset");
            end
        end
    end

    task automatic clear_model();
        for (int e = 0; e < 64; e++) begin
            entry_busy[e] = 1'b0;
        end
        written.delete();
        issued.delete();
        writer_entry = -1;
        lines_started = lines_done;
    endtask

    task automatic run_until_done(input int limit);
        int start;
        start = cycle;
        while (lines_done < lines_started || lines_started < LINES) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("timed out with %0d of %0d lines acknowledged", lines_done, lines_started));
                break;
            end
        end
    endtask

    initial begin
        $display("write buffer bench: reset");
        clear_model();
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        $display("write buffer bench: random traffic with stalls");
        traffic = 1'b1;
        repeat (600) @(posedge clk);

        $display("write buffer bench: reset in mid-traffic");
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        traffic = 1'b0;
        clear_model();
        lines_started = 0;
        lines_done = 0;
        rst_n <= 1'b1;
        @(posedge clk);
        traffic = 1'b1;

        $display("write buffer bench: random traffic to the end");
        run_until_done(20000);

        $display("write buffer bench: full-rate egress");
        traffic = 1'b0;
        stall_percent = 0;
        gap_percent = 0;
        lines_started = 0;
        lines_done = 0;
        run_start = cycle;
        traffic = 1'b1;
        run_until_done(20000);
        $display("write buffer bench: %0d lines in %0d cycles at full rate", lines_done, cycle - run_start);

        if (errors == 0) begin
            $display("PASS oce_write_buffer");
            $finish;
        end else begin
            $fatal(1, "FAIL oce_write_buffer: %0d errors", errors);
        end
    end

    initial begin
        #200000;
        $fatal(1, "FAIL oce_write_buffer: watchdog");
    end

endmodule
