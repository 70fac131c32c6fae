// CTRL.ENABLE timing probe
`timescale 1ns/1ps
module oce_enable_probe_tb;

    localparam logic [11:0] REG_CTRL = 12'h000;
    localparam logic [11:0] REG_KEY_VALID = 12'h01C;
    localparam logic [11:0] REG_KEY_WORD0 = 12'h080;
    localparam logic [11:0] REG_KEY_CMD = 12'h0A0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    logic [127:0] link_rx_data = '0;
    logic link_rx_valid = 1'b0;
    logic link_rx_last = 1'b0;
    wire link_rx_ready;
    wire [127:0] link_tx_data;
    wire link_tx_valid;
    wire link_tx_last;
    logic link_tx_ready = 1'b1;

    wire [63:0] mc_cmd_data;
    wire mc_cmd_valid;
    logic mc_cmd_ready = 1'b1;
    wire [127:0] mc_wdata;
    wire mc_wdata_valid;
    wire mc_wdata_last;
    logic mc_wdata_ready = 1'b1;
    logic [127:0] mc_rdata = '0;
    logic [5:0] mc_rdata_tag = '0;
    logic mc_rdata_valid = 1'b0;
    logic mc_rdata_last = 1'b0;
    wire mc_rdata_ready;

    logic [11:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 1'b0;
    wire s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 1'b0;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    logic s_axil_bready = 1'b0;
    logic [11:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    logic s_axil_rready = 1'b0;

    wire irq;
    wire axi_clk_phase;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    always #0.588 clk = ~clk;

    oce_endpoint u_endpoint (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_rst_n      (axi_rst_n),
        .link_rx_data   (link_rx_data),
        .link_rx_valid  (link_rx_valid),
        .link_rx_last   (link_rx_last),
        .link_rx_ready  (link_rx_ready),
        .link_tx_data   (link_tx_data),
        .link_tx_valid  (link_tx_valid),
        .link_tx_last   (link_tx_last),
        .link_tx_ready  (link_tx_ready),
        .mc_cmd_data    (mc_cmd_data),
        .mc_cmd_valid   (mc_cmd_valid),
        .mc_cmd_ready   (mc_cmd_ready),
        .mc_wdata       (mc_wdata),
        .mc_wdata_valid (mc_wdata_valid),
        .mc_wdata_last  (mc_wdata_last),
        .mc_wdata_ready (mc_wdata_ready),
        .mc_rdata       (mc_rdata),
        .mc_rdata_tag   (mc_rdata_tag),
        .mc_rdata_valid (mc_rdata_valid),
        .mc_rdata_last  (mc_rdata_last),
        .mc_rdata_ready (mc_rdata_ready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .axi_clk_phase  (axi_clk_phase),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Number the cycles so that edge n begins cycle n
    int cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Take the slave's outputs as they were just before each edge
    logic snap_awready;
    logic snap_wready;
    logic snap_bvalid;
    logic [1:0] snap_bresp;
    logic snap_arready;
    logic snap_rvalid;
    logic [31:0] snap_rdata;

    always @(posedge clk) begin
        snap_awready <= s_axil_awready;
        snap_wready <= s_axil_wready;
        snap_bvalid <= s_axil_bvalid;
        snap_bresp <= s_axil_bresp;
        snap_arready <= s_axil_arready;
        snap_rvalid <= s_axil_rvalid;
        snap_rdata <= s_axil_rdata;
    end

    // Slot boundaries, packets and the transmit path's own enable, read in the middle of each cycle
    int slot_length = 0;
    int last_boundary = -1;
    int boundary_count = 0;
    int grid_misses = 0;
    bit boundary_seen [int];
    bit boundary_sent [int];
    bit monitor_on = 1'b0;
    logic tx_valid_before = 1'b0;
    logic tx_enable_before = 1'b0;
    int tx_enable_changes [$];

    always @(negedge clk) begin
        if (monitor_on && rst_n === 1'b1) begin
            if (u_endpoint.u_tx_path.slot_start === 1'b1) begin
                if (last_boundary >= 0) begin
                    if (slot_length == 0) begin
                        slot_length = cycle - last_boundary;
                    end else if (cycle - last_boundary != slot_length) begin
                        fail($sformatf("slot timer read 0 %0d cycles after the last boundary, expected %0d",
                                       cycle - last_boundary, slot_length));
                    end
                end
                last_boundary = cycle;
                boundary_seen[cycle] = 1'b1;
                boundary_count++;
            end

            // Beat 0 leaves at cycle S - 24 of its slot
            if (link_tx_valid === 1'b1 && tx_valid_before !== 1'b1 && slot_length > 0) begin
                if (!boundary_seen.exists(cycle - (slot_length - 24))) begin
                    grid_misses++;
                    fail($sformatf("beat 0 at cycle %0d is not %0d cycles after a boundary", cycle, slot_length - 24));
                end
                boundary_sent[cycle - (slot_length - 24)] = 1'b1;
            end

            if (u_endpoint.u_tx_path.enable !== tx_enable_before) begin
                tx_enable_changes.push_back(cycle);
            end
        end
        tx_valid_before = link_tx_valid;
        tx_enable_before = u_endpoint.u_tx_path.enable;
    end

    // Wait for the middle of the next cycle that begins with an axi_clk edge
    task automatic axi_edge();
        do begin
            @(negedge clk);
        end while (axi_clk_phase !== 1'b1);
    endtask

    // Write one register from the current axi_clk edge. The second half follows lead axi_clk edges after
    // the first, with the address first for a positive lead and the data first for a negative one. The
    // accept is the edge at which both handshakes are complete.
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input int lead, output int accepted);
        bit aw_done;
        bit w_done;
        int delay;
        int waited;

        s_axil_awaddr = addr;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = lead >= 0;
        s_axil_wvalid = lead <= 0;
        s_axil_bready = 1'b1;
        delay = (lead < 0) ? -lead : lead;
        aw_done = 1'b0;
        w_done = 1'b0;
        accepted = -1;
        waited = 0;

        while (1) begin
            axi_edge();
            waited++;
            if (s_axil_awvalid && snap_awready === 1'b1) begin
                aw_done = 1'b1;
                s_axil_awvalid = 1'b0;
            end
            if (s_axil_wvalid && snap_wready === 1'b1) begin
                w_done = 1'b1;
                s_axil_wvalid = 1'b0;
            end
            if (aw_done && w_done && accepted < 0) begin
                accepted = cycle;
            end
            if (accepted >= 0 && cycle > accepted && snap_bvalid === 1'b1) begin
                if (snap_bresp !== 2'b00) begin
                    fail($sformatf("write of %h to %h answered %b", data, addr, snap_bresp));
                end
                break;
            end

            // Offer the second half when its turn comes
            if (delay > 0) begin
                delay--;
                if (delay == 0) begin
                    s_axil_awvalid = !aw_done;
                    s_axil_wvalid = !w_done;
                end
            end
            if (waited > 100) begin
                fail($sformatf("write of %h to %h never completed", data, addr));
                break;
            end
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        int accepted;
        int waited;

        axi_edge();
        s_axil_araddr = addr;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        accepted = -1;
        waited = 0;
        data = 'x;
        while (waited < 100) begin
            axi_edge();
            waited++;
            if (s_axil_arvalid && snap_arready === 1'b1) begin
                s_axil_arvalid = 1'b0;
                accepted = cycle;
            end
            if (accepted >= 0 && cycle > accepted && snap_rvalid === 1'b1) begin
                data = snap_rdata;
                break;
            end
        end
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
        int accepted;

        axi_edge();
        axi_write(addr, data, 0, accepted);
    endtask

    // Load key slot 0 and send under it
    task automatic start_sending();
        logic [31:0] valid;
        int waited;

        for (int n = 0; n < 8; n++) begin
            write_reg(REG_KEY_WORD0 + 12'(4 * n), 32'h0f1e_2d3c + 32'(n));
        end
        write_reg(REG_KEY_CMD, 32'd0);
        waited = 0;
        do begin
            repeat (20) @(negedge clk);
            axi_read(REG_KEY_VALID, valid);
            waited++;
        end while (valid[0] !== 1'b1 && waited < 50);
        if (valid[0] !== 1'b1) begin
            fail("key slot 0 never became valid");
            finish_probe();
        end
        write_reg(REG_CTRL, 32'd1);
    endtask

    // Hold rst_n alone low, or both resets, for a number of cycles
    task automatic reset_block(input bit both, input int length);
        @(negedge clk);
        monitor_on = 1'b0;
        rst_n = 1'b0;
        if (both) begin
            axi_rst_n = 1'b0;
        end
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (12) @(negedge clk);
        boundary_seen.delete();
        boundary_sent.delete();
        tx_enable_changes.delete();
        last_boundary = -1;
        monitor_on = 1'b1;
    endtask

    int axi_parity = 0;

    // Wait for a slot boundary and tell whether it falls on an axi_clk edge
    task automatic read_relation(output int relation);
        int seen;

        seen = boundary_count;
        while (boundary_count == seen) begin
            @(negedge clk);
        end
        axi_edge();
        axi_parity = cycle % 2;
        relation = ((cycle - last_boundary) % 2 == 0) ? 0 : 1;
    endtask

    // First boundary at least margin cycles ahead
    function automatic int boundary_ahead(input int margin);
        int boundary;

        boundary = last_boundary;
        while (boundary < cycle + margin) begin
            boundary += slot_length;
        end
        return boundary;
    endfunction

    // Figures of one group of writes
    int last_old_most [2][2];
    int first_new_least [2][2];
    int writes_seen [2][2];
    int tx_delays [int];

    // Write CTRL with its accept aimed at boundary - offset, then read which boundaries on either side sent.
    // Offsets that the axi_clk phase cannot reach are skipped.
    task automatic enable_trial(input bit value, input int offset, input int lead, input int relation);
        int boundary;
        int target;
        int start;
        int accepted;
        int last_old;
        int first_new;
        bit changed;
        int delay;

        boundary = boundary_ahead(3 * slot_length);
        target = boundary - offset;
        start = target - 2 - 2 * ((lead < 0) ? -lead : lead);
        if (start % 2 != axi_parity) begin
            return;
        end
        while (cycle < start - 2) begin
            @(negedge clk);
        end
        axi_edge();
        if (cycle != start) begin
            fail($sformatf("no axi_clk edge at cycle %0d", start));
            return;
        end
        axi_write(REG_CTRL, {31'd0, value}, lead, accepted);
        if (accepted != target) begin
            fail($sformatf("write aimed at cycle %0d accepted at %0d", target, accepted));
        end

        // Let the last boundary of the window send its beat 0
        while (cycle < accepted + 2 * slot_length) begin
            @(negedge clk);
        end

        // Old value up to some boundary, the new one from the next on
        last_old = -1;
        first_new = -1;
        changed = 1'b0;
        for (int b = accepted - slot_length - 2; b <= accepted + slot_length + 2; b++) begin
            if (boundary_seen.exists(b)) begin
                if (boundary_sent.exists(b) == value) begin
                    if (!changed) begin
                        first_new = b;
                    end
                    changed = 1'b1;
                end else if (changed) begin
                    fail($sformatf("boundary %0d went back to the old value after a write accepted at %0d", b, accepted));
                end else begin
                    last_old = b;
                end
            end
        end
        if (last_old < 0 || first_new < 0) begin
            fail($sformatf("no boundary with the old and the new value around a write accepted at %0d", accepted));
            return;
        end
        if (last_old - accepted > last_old_most[value][relation]) begin
            last_old_most[value][relation] = last_old - accepted;
        end
        if (first_new - accepted < first_new_least[value][relation]) begin
            first_new_least[value][relation] = first_new - accepted;
        end
        writes_seen[value][relation]++;

        // The transmit path's own copy of the enable
        delay = -1;
        foreach (tx_enable_changes[n]) begin
            if (tx_enable_changes[n] >= accepted && delay < 0) begin
                delay = tx_enable_changes[n] - accepted;
            end
        end
        tx_delays[delay] = 1'b1;
        tx_enable_changes.delete();
    endtask

    task automatic finish_probe();
        $display("enable-probe: %0d errors", errors);
        if (errors == 0) begin
            $display("ENABLE PROBE PASS");
        end else begin
            $display("ENABLE PROBE FAIL");
        end
        $finish;
    endtask

    string relation_name [2] = '{"on an axi_clk edge", "between axi_clk edges"};
    string value_name [2] = '{"disable", "enable"};
    int leads [5] = '{0, 1, -1, 2, -2};

    initial begin
        int expected;
        int slots;
        int relation;
        int first_relation;
        int figure [2];
        int length;

        expected = -1;
        slots = 3;
        void'($value$plusargs("expect=%d", expected));
        void'($value$plusargs("slots=%d", slots));
        for (int v = 0; v < 2; v++) begin
            for (int r = 0; r < 2; r++) begin
                last_old_most[v][r] = -1000000;
                first_new_least[v][r] = 1000000;
                writes_seen[v][r] = 0;
            end
        end

        // Bring the block up and measure the slot
        reset_block(1'b1, 16);
        start_sending();
        while (slot_length == 0) begin
            @(negedge clk);
        end
        $display("enable-probe: slot of %0d cycles", slot_length);
        read_relation(first_relation);

        for (int pass = 0; pass < 2; pass++) begin

            // Move the slot timer against axi_clk with a reset of the clk domain alone
            if (pass == 1) begin
                length = 16;
                do begin
                    reset_block(1'b0, length);
                    start_sending();
                    read_relation(relation);
                    length++;
                end while (relation == first_relation && length < 20);
                if (relation == first_relation) begin
                    fail("a reset of the clk domain alone did not move the slot timer against axi_clk");
                    finish_probe();
                end
            end
            read_relation(relation);
            $display("enable-probe: boundaries fall %0s", relation_name[relation]);

            // Sweep each write over every cycle of the slots before a boundary
            foreach (leads[l]) begin
                for (int offset = 0; offset < slots * slot_length; offset++) begin
                    enable_trial(1'b0, offset, leads[l], relation);
                    enable_trial(1'b1, offset, leads[l], relation);
                end
                $display("enable-probe: halves %0s, %0d disable and %0d enable writes so far", 
                         (leads[l] == 0) ? "together" : (leads[l] > 0) ? $sformatf("address %0d edges first", leads[l])
                         : $sformatf("data %0d edges first", -leads[l]), writes_seen[0][relation], writes_seen[1][relation]);
            end
        end

        // Bracket the figure from both relations
        for (int v = 0; v < 2; v++) begin
            int lowest;
            int highest;

            lowest = -1000000;
            highest = 1000000;
            for (int r = 0; r < 2; r++) begin
                $display("enable-probe: %0s, boundaries %0s: %0d writes, last old boundary A+%0d, first new A+%0d",
                         value_name[v], relation_name[r], writes_seen[v][r], last_old_most[v][r], first_new_least[v][r]);
                if (last_old_most[v][r] + 1 > lowest) begin
                    lowest = last_old_most[v][r] + 1;
                end
                if (first_new_least[v][r] < highest) begin
                    highest = first_new_least[v][r];
                end
            end
            if (lowest != highest) begin
                fail($sformatf("%0s: the first new boundary lies between A+%0d and A+%0d", value_name[v], lowest, highest));
            end
            figure[v] = highest;
            $display("ENABLE FIGURE %0s N=%0d", value_name[v], figure[v]);
            if (expected >= 0 && figure[v] != expected) begin
                fail($sformatf("%0s: first boundary with the new value at A+%0d, expected A+%0d", value_name[v], figure[v],
                               expected));
            end
        end
        foreach (tx_delays[delay]) begin
            $display("enable-probe: the transmit path's enable changed %0d cycles after the accept", delay);
        end
        if (tx_delays.num() != 1) begin
            fail("the transmit path's enable changed after more than one delay");
        end
        if (grid_misses != 0) begin
            fail($sformatf("%0d packets off the slot grid", grid_misses));
        end
        finish_probe();
    end

    // Stop a run that hangs
    initial begin
        #(200_000_000);
        fail("the probe ran out of time");
        finish_probe();
    end

endmodule
