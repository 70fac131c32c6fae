// Reorder table unit bench
`timescale 1ns / 1ps

module oce_reorder_tb;

    localparam int SLOT = 96;
    localparam int SLOTS = 400;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         free_valid;
    logic [5:0]   free_entry;
    logic         alloc = 1'b0;
    logic         alloc_write = 1'b0;
    logic [7:0]   alloc_id = '0;
    logic [1:0]   alloc_bank = '0;
    logic [31:0]  alloc_addr = '0;
    logic         wack = 1'b0;
    logic [5:0]   wack_entry = '0;
    logic [127:0] mc_rdata = '0;
    logic [5:0]   mc_rdata_tag = '0;
    logic         mc_rdata_valid = 1'b0;
    logic         mc_rdata_last = 1'b0;
    logic         mc_rdata_ready;
    logic         stray;
    logic         slot_pre = 1'b0;
    logic         slot_start = 1'b0;
    logic         pick_valid;
    logic [5:0]   pick_entry;
    logic         pick_write;
    logic [7:0]   pick_id;
    logic [1:0]   pick_bank;
    logic [31:0]  pick_addr;
    logic         pick_take = 1'b0;
    logic         release_valid = 1'b0;
    logic [5:0]   release_entry = '0;
    logic         rob_rd = 1'b0;
    logic [7:0]   rob_rd_addr = '0;
    logic [127:0] rob_rd_data;
    logic         rob_rd_valid;
    logic         rob_ce;
    logic         rob_we;
    logic [7:0]   rob_addr;
    logic [127:0] rob_wdata;
    logic [127:0] rob_rdata;

    oce_reorder dut (.*);

    always #0.588 clk = !clk;

    int errors = 0;
    int edge_number = 0;
    bit traffic = 1'b0;

    task automatic fail(input string message);
        errors++;
        $error("edge %0d: %s", edge_number, message);
    endtask

    always @(posedge clk) begin
        edge_number <= edge_number + 1;
    end

    // Reorder data macro: read data only in the cycle after a read
    logic [127:0] memory [0:255];

    always @(posedge clk) begin
        if (rob_ce && rob_we) begin
            memory[rob_addr] <= rob_wdata;
        end
        if (rob_ce && !rob_we) begin
            rob_rdata <= memory[rob_addr];
        end else begin
            rob_rdata <= {4{$urandom}};
        end
    end

    // Model of the table
    typedef struct {
        bit           busy;
        bit           write;
        bit           complete;
        bit           taken;
        bit           data_sent;
        int           order;
        int           complete_edge;
        int           taken_edge;
        int           due_edge;
        logic [7:0]   id;
        logic [1:0]   bank;
        logic [31:0]  addr;
        logic [127:0] line [0:3];
    } entry_t;

    entry_t table_model [0:63];
    bit     directed_alloc = 1'b0;
    bit     directed_write = 1'b0;
    int     directed_wack = -1;
    int     directed_entry = -1;
    int     directed_tag = -1;
    int     directed_target = 0;
    int     directed_beat = 0;
    int     alloc_order = 0;
    int     alloc_percent = 25;
    int     take_percent = 85;
    int     stray_lines = 0;
    int     stray_pulses = 0;
    int     replies = 0;
    int     picks_at_cutoff = 0;
    int     excluded_after_cutoff = 0;

    task automatic clear_model();
        for (int e = 0; e < 64; e++) begin
            table_model[e].busy = 1'b0;
            table_model[e].taken = 1'b0;
            table_model[e].complete = 1'b0;
            table_model[e].data_sent = 1'b0;
        end
    endtask

    // Stand-in for commit
    always @(posedge clk) begin
        alloc <= 1'b0;
        if (rst_n && directed_alloc && free_valid && !alloc) begin
            automatic int e = free_entry;
            table_model[e].busy = 1'b1;
            table_model[e].write = directed_write;
            table_model[e].complete = 1'b0;
            table_model[e].taken = 1'b0;
            table_model[e].data_sent = 1'b1;
            table_model[e].order = alloc_order++;
            table_model[e].id = $urandom;
            table_model[e].bank = $urandom;
            table_model[e].addr = $urandom;
            for (int b = 0; b < 4; b++) begin
                table_model[e].line[b] = {$urandom, $urandom, $urandom, $urandom};
            end
            alloc          <= 1'b1;
            alloc_write    <= directed_write;
            alloc_id       <= table_model[e].id;
            alloc_bank     <= table_model[e].bank;
            alloc_addr     <= table_model[e].addr;
            directed_entry = e;
            directed_alloc = 1'b0;
        end else if (rst_n && traffic && free_valid && !alloc && stray_quiet == 0 && $urandom_range(99) < alloc_percent) begin
            automatic int e = free_entry;
            if (table_model[e].busy) begin
                fail($sformatf("entry %0d offered while busy", e));
            end
            table_model[e].busy = 1'b1;
            table_model[e].write = $urandom_range(2) == 0;
            table_model[e].complete = 1'b0;
            table_model[e].taken = 1'b0;
            table_model[e].data_sent = 1'b0;
            table_model[e].order = alloc_order++;
            table_model[e].due_edge = edge_number + 4 + $urandom_range(300);
            table_model[e].id = $urandom;
            table_model[e].bank = $urandom;
            table_model[e].addr = $urandom;
            for (int b = 0; b < 4; b++) begin
                table_model[e].line[b] = {$urandom, $urandom, $urandom, $urandom};
            end
            alloc       <= 1'b1;
            alloc_write <= table_model[e].write;
            alloc_id    <= table_model[e].id;
            alloc_bank  <= table_model[e].bank;
            alloc_addr  <= table_model[e].addr;
        end
    end

    // Stand-in for the write buffer's acknowledgements
    always @(posedge clk) begin
        wack <= 1'b0;
        if (rst_n && directed_wack >= 0 && edge_number == directed_target) begin
            // wack follows the transfer of the last write beat at this edge
            wack       <= 1'b1;
            wack_entry <= directed_wack[5:0];
            table_model[directed_wack].complete = 1'b1;
            table_model[directed_wack].complete_edge = edge_number;
            directed_wack = -1;
        end else if (rst_n && traffic) begin
            for (int e = 0; e < 64; e++) begin
                if (table_model[e].busy && table_model[e].write && !table_model[e].complete
                    && edge_number >= table_model[e].due_edge) begin
                    wack       <= 1'b1;
                    wack_entry <= e[5:0];
                    table_model[e].complete = 1'b1;
                    table_model[e].complete_edge = edge_number;
                    break;
                end
            end
        end
    end

    // Stand-in for the controller's read data, one line at a time
    int           line_tag = -1;
    int           line_beat = 0;
    bit           line_stray = 1'b0;
    int           stray_quiet = 0;
    logic [127:0] stray_data [0:3];

    function automatic int next_line();
        int candidates [$];
        for (int e = 0; e < 64; e++) begin
            if (table_model[e].busy && !table_model[e].write && !table_model[e].data_sent
                && edge_number >= table_model[e].due_edge) begin
                candidates.push_back(e);
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    always @(posedge clk) begin
        if (rst_n && directed_tag >= 0) begin
            // Land each beat at its planned edge
            if (mc_rdata_valid && mc_rdata_ready) begin
                if (edge_number != directed_target - 3 + directed_beat) begin
                    fail($sformatf("directed beat %0d at edge %0d, planned %0d", directed_beat, edge_number,
                                   directed_target - 3 + directed_beat));
                end
                if (mc_rdata_last) begin
                    table_model[directed_tag].complete = 1'b1;
                    table_model[directed_tag].complete_edge = edge_number;
                end
                directed_beat++;
            end
            if (directed_beat == 4) begin
                mc_rdata_valid <= 1'b0;
                directed_tag = -1;
            end else if (edge_number == directed_target - 4 + directed_beat) begin
                mc_rdata_valid <= 1'b1;
                mc_rdata_tag   <= directed_tag[5:0];
                mc_rdata_last  <= directed_beat == 3;
                mc_rdata       <= table_model[directed_tag].line[directed_beat];
            end else begin
                mc_rdata_valid <= 1'b0;
            end
        end else if (!rst_n || !traffic) begin
            mc_rdata_valid <= 1'b0;
            line_tag = -1;
            stray_quiet = 0;
        end else begin
            // A controller answers only issued commands, so commit waits out a stray line
            if (line_stray && line_tag >= 0) begin
                stray_quiet = 6;
            end else if (stray_quiet > 0) begin
                stray_quiet--;
            end
            if (mc_rdata_valid && mc_rdata_ready) begin
                if (mc_rdata_last) begin
                    if (!line_stray) begin
                        table_model[line_tag].complete = 1'b1;
                        table_model[line_tag].complete_edge = edge_number;
                    end
                    line_tag = -1;
                end else begin
                    line_beat++;
                end
            end
            if (line_tag < 0) begin
                line_tag = next_line();
                line_beat = 0;
                line_stray = 1'b0;
                if (line_tag >= 0) begin
                    table_model[line_tag].data_sent = 1'b1;
                end else if ($urandom_range(199) == 0) begin
                    // Send a stray line, sometimes for an entry that already has its data
                    line_tag = $urandom_range(63);
                    line_stray = 1'b1;
                    if (table_model[line_tag].busy && !table_model[line_tag].write
                        && !table_model[line_tag].data_sent) begin
                        line_tag = -1;
                    end else begin
                        stray_lines++;
                        for (int b = 0; b < 4; b++) begin
                            stray_data[b] = {$urandom, $urandom, $urandom, $urandom};
                        end
                    end
                end
            end
            if (mc_rdata_valid && !mc_rdata_ready) begin
                mc_rdata_valid <= 1'b1;
            end else if (line_tag >= 0 && $urandom_range(3) != 0) begin
                mc_rdata_valid <= 1'b1;
                mc_rdata_tag   <= line_tag[5:0];
                mc_rdata_last  <= line_beat == 3;
                mc_rdata       <= line_stray ? stray_data[line_beat] : table_model[line_tag].line[line_beat];
            end else begin
                mc_rdata_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && stray) begin
            stray_pulses++;
        end
    end

    // Stand-in for the transmit path
    int slot_cycle = 0;
    int boundary = -1;
    int boundary_want = -1;
    int sending = -1;
    int read_step = -1;
    int release_edge = -1;
    int read_expect [$];

    function automatic int expected_pick(input int boundary_edge);
        int best = -1;
        for (int e = 0; e < 64; e++) begin
            if (table_model[e].busy && table_model[e].complete && !table_model[e].taken
                && table_model[e].complete_edge <= boundary_edge - 8) begin
                if (best < 0 || table_model[e].order < table_model[best].order) begin
                    best = e;
                end
            end
        end
        return best;
    endfunction

    always @(posedge clk) begin
        slot_pre   <= 1'b0;
        slot_start <= 1'b0;
        pick_take  <= 1'b0;
        rob_rd     <= 1'b0;
        release_valid <= 1'b0;
        if (!rst_n) begin
            slot_cycle = 0;
            sending = -1;
            read_step = -1;
            read_expect.delete();
        end else begin
            slot_cycle = (slot_cycle + 1) % SLOT;
            if (slot_cycle == SLOT - 8) begin
                slot_pre <= 1'b1;
            end
            // Check the choice made in the boundary cycle
            if (slot_start) begin
                automatic int want = boundary_want;
                if (pick_valid !== (want >= 0)) begin
                    fail($sformatf("pick_valid %0d, expected entry %0d", pick_valid, want));
                end else if (want >= 0) begin
                    if (pick_entry != want[5:0]) begin
                        fail($sformatf("picked entry %0d, expected %0d", pick_entry, want));
                    end else if (pick_write !== table_model[want].write || pick_id !== table_model[want].id
                                 || pick_bank !== table_model[want].bank || pick_addr !== table_model[want].addr) begin
                        fail($sformatf("fields of entry %0d differ", want));
                    end
                    if (table_model[want].complete_edge == boundary - 8) begin
                        picks_at_cutoff++;
                    end
                end
            end

            // Work out the choice and take it with slot_start
            if (slot_cycle == 0) begin
                slot_start <= 1'b1;
                boundary = edge_number;
                boundary_want = expected_pick(boundary);
                for (int e = 0; e < 64; e++) begin
                    if (table_model[e].busy && table_model[e].complete && !table_model[e].taken
                        && table_model[e].complete_edge == boundary - 7) begin
                        excluded_after_cutoff++;
                    end
                end
            end
            if (slot_cycle == 0 && sending < 0 && $urandom_range(99) < take_percent) begin
                automatic int want = boundary_want;
                if (want >= 0) begin
                    pick_take <= 1'b1;
                    table_model[want].taken = 1'b1;
                    table_model[want].taken_edge = edge_number;
                    sending = want;
                    read_step = table_model[want].write ? -1 : 0;
                    release_edge = edge_number + 20 + $urandom_range(SLOT - 30);
                end
            end

            // Read the line back in the next four cycles
            if (read_step >= 0 && !(slot_cycle == 0)) begin
                rob_rd      <= 1'b1;
                rob_rd_addr <= {sending[5:0], read_step[1:0]};
                read_expect.push_back(sending * 4 + read_step);
                read_step = (read_step == 3) ? -1 : read_step + 1;
            end

            if (sending >= 0 && edge_number == release_edge) begin
                release_valid <= 1'b1;
                release_entry <= sending[5:0];
                table_model[sending].busy = 1'b0;
                replies++;
                sending = -1;
            end
        end
    end

    // Check read data two cycles after each read
    logic [1:0] read_delay = 2'b00;

    always @(posedge clk) begin
        read_delay <= {read_delay[0], rob_rd && rst_n};
        if (rst_n) begin
            if (rob_rd_valid !== read_delay[1]) begin
                fail("rob_rd_valid is not two cycles after rob_rd");
            end
            if (rob_rd_valid && read_expect.size() > 0) begin
                automatic int word = read_expect.pop_front();
                if (rob_rd_data !== table_model[word / 4].line[word % 4]) begin
                    fail($sformatf("entry %0d beat %0d read back wrong", word / 4, word % 4));
                end
            end
        end
    end

    // Ports stay closed from the first reset edge on
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !rst_n;
        if (!rst_n && reset_seen) begin
            if (free_valid || mc_rdata_ready || pick_valid || rob_rd_valid || stray) begin
                fail("a port is open during reset");
            end
        end
    end

    // Complete one request at a given distance from the next boundary
    task automatic directed_line(input int offset, input bit write);
        int entry;
        int planned;
        int expected;
        directed_write = write;
        directed_alloc = 1'b1;
        while (directed_alloc) begin
            @(posedge clk);
        end
        entry = directed_entry;
        while (slot_cycle != 20) begin
            @(posedge clk);
        end
        planned = boundary + SLOT;
        expected = (offset <= -8) ? planned : planned + SLOT;
        directed_beat = 0;
        directed_target = planned + offset;
        if (write) begin
            directed_wack = entry;
        end else begin
            directed_tag = entry;
        end
        while (table_model[entry].busy) begin
            @(posedge clk);
        end
        $display("reorder bench: %s last beat at B%0d, taken at B+%0d", write ? "write" : "read", offset,
                 table_model[entry].taken_edge - planned);
        if (table_model[entry].taken_edge != expected) begin
            fail($sformatf("last beat at B%0d taken at B+%0d", offset, table_model[entry].taken_edge - planned));
        end
    endtask

    function automatic int busy_entries();
        int count = 0;
        for (int e = 0; e < 64; e++) begin
            count += table_model[e].busy;
        end
        return count;
    endfunction

    initial begin
        $display("reorder bench: reset");
        clear_model();
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        $display("reorder bench: random traffic over %0d slots", SLOTS / 2);
        traffic = 1'b1;
        repeat (SLOT * SLOTS / 2) @(posedge clk);

        $display("reorder bench: reset in mid-traffic");
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        traffic = 1'b0;
        clear_model();
        if (stray_lines - stray_pulses > 1 || stray_pulses > stray_lines) begin
            fail($sformatf("%0d stray pulses for %0d stray lines before reset", stray_pulses, stray_lines));
        end
        stray_lines = 0;
        stray_pulses = 0;
        rst_n <= 1'b1;
        @(posedge clk);
        traffic = 1'b1;

        $display("reorder bench: light traffic over %0d slots", SLOTS / 2);
        alloc_percent = 1;
        repeat (SLOT * SLOTS / 2) @(posedge clk);

        $display("reorder bench: drain the table");
        alloc_percent = 0;
        repeat (SLOT * 200) begin
            if (busy_entries() == 0) begin
                break;
            end
            @(posedge clk);
        end
        traffic = 1'b0;
        repeat (20) @(posedge clk);
        if (busy_entries() != 0) begin
            fail("the table did not drain");
        end

        $display("reorder bench: directed completions around the cut-off");
        take_percent = 100;
        for (int offset = -10; offset <= -5; offset++) begin
            directed_line(offset, 1'b0);
            directed_line(offset, 1'b1);
        end

        $display("reorder bench: %0d replies, %0d stray lines, %0d picks at the cut-off, %0d completions excluded one cycle late",
                 replies, stray_lines, picks_at_cutoff, excluded_after_cutoff);
        if (stray_pulses != stray_lines) begin
            fail($sformatf("%0d stray pulses for %0d stray lines", stray_pulses, stray_lines));
        end
        if (picks_at_cutoff == 0 || excluded_after_cutoff == 0) begin
            fail("the cut-off was not exercised on both sides");
        end
        if (errors == 0) begin
            $display("PASS oce_reorder");
            $finish;
        end else begin
            $fatal(1, "FAIL oce_reorder: %0d errors", errors);
        end
    end

    initial begin
        #100000;
        $fatal(1, "FAIL oce_reorder: watchdog");
    end

endmodule
