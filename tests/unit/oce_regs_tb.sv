// Register and AXI4-Lite bench
`timescale 1ns/1ps
module oce_regs_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    // AXI4-Lite master side
    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        rready = 1'b0;
    wire         awready;
    wire         wready;
    wire  [1:0]  bresp;
    wire         bvalid;
    wire         arready;
    wire  [31:0] rdata;
    wire  [1:0]  rresp;
    wire         rvalid;

    // Unit side
    logic        seq_advance = 1'b0;
    logic        pass = 1'b0;
    logic [63:0] pass_seq = '0;
    logic [3:0]  pass_slot = '0;
    logic        drop = 1'b0;
    logic        replay = 1'b0;
    logic        stray = 1'b0;
    logic        busy = 1'b0;
    logic        done = 1'b0;
    logic [3:0]  done_slot = '0;

    wire         armed;
    wire         scan_en_int;
    wire         core_rst_n;
    wire         core_rst_n_early;
    wire         core_rst_n_late;
    wire         axi_domain_rst_n_late;
    wire         axi_domain_rst_n;
    wire         axi_domain_rst_n_early;
    wire         axi_clk;
    wire         axi_clk_phase;
    wire         bus_req;
    wire         bus_write;
    wire [11:0]  bus_addr;
    wire [31:0]  bus_wdata;
    wire [3:0]   bus_wstrb;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         bus_error;
    wire         enable;
    wire [15:0]  key_valid;
    wire [31:0]  tx_iv;
    wire [31:0]  rx_iv;
    wire [3:0]   tx_slot;
    wire [63:0]  tx_seq;
    wire [63:0]  rx_last_seq;
    wire [3:0]   rx_last_slot;
    wire         flush;
    wire         load;
    wire [3:0]   load_slot;
    wire [255:0] load_key;
    wire         irq;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    int errors = 0;
    int seed = 1;

    oce_test_guard u_test_guard (
        .clk         (clk),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .armed       (armed),
        .scan_en_int (scan_en_int)
    );

    oce_reset_sync u_core_reset (
        .clk         (clk),
        .arst_n      (rst_n),
        .test_mode   (1'b0),
        .armed       (armed),
        .rst_n       (core_rst_n),
        .rst_n_late  (core_rst_n_late),
        .rst_n_early (core_rst_n_early)
    );

    oce_reset_sync u_axi_reset (
        .clk         (clk),
        .arst_n      (axi_rst_n),
        .test_mode   (1'b0),
        .armed       (armed),
        .rst_n       (axi_domain_rst_n),
        .rst_n_late  (axi_domain_rst_n_late),
        .rst_n_early (axi_domain_rst_n_early)
    );

    oce_clock_divider u_clock_divider (
        .clk              (clk),
        .test_mode        (1'b0),
        .core_rst_n       (core_rst_n),
        .core_rst_n_late  (core_rst_n_late),
        .core_rst_n_early (core_rst_n_early),
        .axi_rst_n        (axi_domain_rst_n),
        .axi_rst_n_late   (axi_domain_rst_n_late),
        .axi_rst_n_early  (axi_domain_rst_n_early),
        .axi_clk          (axi_clk),
        .axi_clk_phase    (axi_clk_phase)
    );

    oce_axil_slave u_axil_slave (
        .clk            (axi_clk),
        .rst_n          (axi_domain_rst_n),
        .core_rst_n     (core_rst_n),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready),
        .bus_req        (bus_req),
        .bus_write      (bus_write),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_wstrb      (bus_wstrb),
        .bus_ack        (bus_ack),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error)
    );

    oce_regs u_regs (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (1'b0),
        .bus_req      (bus_req),
        .bus_write    (bus_write),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_wstrb    (bus_wstrb),
        .bus_ack      (bus_ack),
        .bus_rdata    (bus_rdata),
        .bus_error    (bus_error),
        .enable       (enable),
        .key_valid    (key_valid),
        .tx_iv        (tx_iv),
        .rx_iv        (rx_iv),
        .tx_slot      (tx_slot),
        .tx_seq       (tx_seq),
        .rx_last_seq  (rx_last_seq),
        .rx_last_slot (rx_last_slot),
        .flush        (flush),
        .seq_advance  (seq_advance),
        .pass         (pass),
        .pass_seq     (pass_seq),
        .pass_slot    (pass_slot),
        .drop         (drop),
        .replay       (replay),
        .stray        (stray),
        .load         (load),
        .load_slot    (load_slot),
        .load_key     (load_key),
        .busy         (busy),
        .done         (done),
        .done_slot    (done_slot),
        .irq          (irq)
    );

    always #0.588 clk = ~clk;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // Count what reaches the units
    int flushes = 0;
    int loads = 0;
    int dones = 0;
    int writes_done = 0;
    int accesses = 0;

    always @(posedge clk) begin
        if (core_rst_n) begin
            flushes += flush;
            loads += load;
            dones += done;
            writes_done += u_regs.write_ok;
            accesses += u_regs.access;
        end
    end

    // Key schedule model, busy for 60 cycles a load
    logic [255:0] loaded_key;
    logic [3:0]   loaded_slot;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (load) begin
                busy <= 1'b1;
                loaded_key <= load_key;
                loaded_slot <= load_slot;
                fork
                    begin
                        repeat (60) @(posedge clk);
                        busy <= 1'b0;
                        done <= 1'b1;
                        done_slot <= loaded_slot;
                    end
                join_none
            end
        end
    end

    // Take the slave outputs as they stand before each edge
    logic        awready_before;
    logic        wready_before;
    logic        bvalid_before;
    logic [1:0]  bresp_before;
    logic        arready_before;
    logic        rvalid_before;
    logic [1:0]  rresp_before;
    logic [31:0] rdata_before;
    logic        core_seen_down = 1'b0;

    always @(negedge clk) begin
        awready_before = awready;
        wready_before = wready;
        bvalid_before = bvalid;
        bresp_before = bresp;
        arready_before = arready;
        rvalid_before = rvalid;
        rresp_before = rresp;
        rdata_before = rdata;
    end

    // Wait for the next axi_clk edge as the phase output shows it
    int axi_edges = 0;

    task automatic axi_edge();
        do begin
            @(posedge clk);
            #0.05;
        end while (axi_clk_phase !== 1'b1);
        axi_edges++;
    endtask

    // Check that nothing new is taken once the slave has seen a clk-domain reset
    logic aw_full_before;
    logic w_full_before;

    always @(negedge clk) begin
        aw_full_before = u_axil_slave.aw_full;
        w_full_before = u_axil_slave.w_full;
    end

    always @(posedge clk) begin
        #0.05;
        if (axi_clk_phase === 1'b1 && axi_rst_n) begin
            if (core_seen_down && awvalid && awready_before && !w_full_before) begin
                fail("write address taken during a clk-domain reset");
            end
            if (core_seen_down && wvalid && wready_before && !aw_full_before) begin
                fail("write data taken during a clk-domain reset");
            end
            if (core_seen_down && arvalid && arready_before) begin
                fail("read address taken during a clk-domain reset");
            end
            core_seen_down = (core_rst_n === 1'b0);
        end
    end

    // Write, returning the response, or 2'bxx if the axi_clk domain was
    // reset. Like the master outside, it changes its outputs only just
    // after an axi_clk edge.
    task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
        bit address_done;
        bit data_done;
        int waited;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        resp = 2'bxx;
        axi_edge();
        awaddr = addr;
        awvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        bready = 1'b1;
        while (!(address_done && data_done)) begin
            axi_edge();
            if (awvalid && awready_before) begin
                address_done = 1'b1;
                awvalid = 1'b0;
            end
            if (wvalid && wready_before) begin
                data_done = 1'b1;
                wvalid = 1'b0;
            end
            waited++;
            if (!axi_rst_n || waited > 400) begin
                break;
            end
        end
        while (address_done && data_done && axi_rst_n && waited <= 400) begin
            axi_edge();
            waited++;
            if (bvalid_before) begin
                resp = bresp_before;
                break;
            end
        end
        if (waited > 400) begin
            fail($sformatf("write to %03x never completed", addr));
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
    endtask

    // Read, returning data and response
    task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        bit address_done;
        int waited;
        address_done = 1'b0;
        waited = 0;
        resp = 2'bxx;
        data = 'x;
        axi_edge();
        araddr = addr;
        arvalid = 1'b1;
        rready = 1'b1;
        while (!address_done && axi_rst_n && waited <= 400) begin
            axi_edge();
            waited++;
            if (arready_before) begin
                address_done = 1'b1;
                arvalid = 1'b0;
            end
        end
        while (address_done && axi_rst_n && waited <= 400) begin
            axi_edge();
            waited++;
            if (rvalid_before) begin
                resp = rresp_before;
                data = rdata_before;
                break;
            end
        end
        if (waited > 400) begin
            fail($sformatf("read of %03x never completed", addr));
        end
        arvalid = 1'b0;
        rready = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] resp;
        axil_write(addr, data, 4'hf, resp);
        if (resp !== expected) begin
            fail($sformatf("write %08x to %03x answered %b, expected %b", data, addr, resp, expected));
        end
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
        logic [31:0] data;
        logic [1:0] resp;
        axil_read(addr, data, resp);
        if (resp !== expected_resp || data !== expected) begin
            fail($sformatf("read of %03x gave %08x %b, expected %08x %b", addr, data, resp, expected, expected_resp));
        end
    endtask

    // Pulse a unit input for one clk cycle
    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // Reset both domains and wait for the slave
    task automatic reset_all();
        @(negedge clk);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (6) @(posedge clk);
    endtask

    localparam [11:0] CTRL = 12'h000;
    localparam [11:0] STATUS = 12'h004;
    localparam [11:0] IRQ_STATUS = 12'h008;
    localparam [11:0] IRQ_ENABLE = 12'h00C;
    localparam [11:0] TX_IV = 12'h010;
    localparam [11:0] RX_IV = 12'h014;
    localparam [11:0] TX_KEY_SLOT = 12'h018;
    localparam [11:0] KEY_VALID = 12'h01C;
    localparam [11:0] TX_SEQ_LO = 12'h020;
    localparam [11:0] TX_SEQ_HI = 12'h024;
    localparam [11:0] RX_SEQ_LO = 12'h028;
    localparam [11:0] RX_SEQ_HI = 12'h02C;
    localparam [11:0] RX_SLOT = 12'h030;
    localparam [11:0] DROP_COUNT = 12'h040;
    localparam [11:0] REPLAY_COUNT = 12'h044;
    localparam [11:0] STRAY_COUNT = 12'h048;
    localparam [11:0] KEY_WORD0 = 12'h080;
    localparam [11:0] KEY_CMD = 12'h0A0;

    // Load a key and wait for it
    task automatic load_key_slot(input logic [3:0] slot, input logic [255:0] key);
        int dones_before;
        dones_before = dones;
        for (int word = 0; word < 8; word++) begin
            write_expect(KEY_WORD0 + 12'(4 * word), key[255 - 32 * word -: 32], OKAY);
        end
        write_expect(KEY_CMD, {28'd0, slot}, OKAY);
        wait (dones == dones_before + 1);
        repeat (4) @(posedge clk);
    endtask

    int refused_in_reset = 0;
    int kept_in_reset = 0;

    // Sweep a reset across every clk cycle of one register write
    task automatic reset_during_write(input int which, input int offset);
        logic [1:0] resp;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int writes_before;
        int accesses_after;
        old_value = tx_iv;
        new_value = $urandom();
        writes_before = writes_done;
        fork
            axil_write(TX_IV, new_value, 4'hf, resp);
            begin
                repeat (offset) @(posedge clk);
                #($urandom_range(50, 1100) / 1000.0);
                if (which != 1) begin
                    rst_n = 1'b0;
                end
                if (which != 0) begin
                    axi_rst_n = 1'b0;
                end
                repeat (8) @(posedge clk);
                #($urandom_range(50, 1100) / 1000.0);
                rst_n = 1'b1;
                axi_rst_n = 1'b1;
            end
        join

        // Nothing may reach the registers until the next access
        wait (core_rst_n === 1'b1 && axi_domain_rst_n === 1'b1);
        accesses_after = accesses;
        repeat (12) @(posedge clk);
        if (accesses != accesses_after) begin
            fail($sformatf("request reached the registers after reset %0d at offset %0d", which, offset));
        end

        // A clk-domain reset clears the register, otherwise the write is whole or absent
        if (which != 1) begin
            if (tx_iv !== 32'd0) begin
                fail($sformatf("TX_IV %08x after a clk-domain reset at offset %0d", tx_iv, offset));
            end
        end else if (!((tx_iv === new_value && writes_done == writes_before + 1) || (tx_iv === old_value && writes_done == writes_before))) begin
            fail($sformatf("write half done after an axi_clk-domain reset at offset %0d", offset));
        end
        if (which == 0 && resp !== OKAY && resp !== SLVERR) begin
            fail($sformatf("write during a clk-domain reset at offset %0d got no response", offset));
        end
        if (which == 0) begin
            refused_in_reset += (resp === SLVERR);
        end
        if (which == 1) begin
            kept_in_reset += (tx_iv === new_value);
        end

        // The first access after the reset must work
        read_expect(CTRL, 32'd0, OKAY);
    endtask

    initial begin
        logic [31:0] data;
        logic [1:0] resp;
        logic [255:0] key;
        int flushes_before;
        int dones_before;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        $display("reset values");
        reset_all();
        read_expect(CTRL, 32'd0, OKAY);
        read_expect(STATUS, 32'd0, OKAY);
        read_expect(IRQ_STATUS, 32'd0, OKAY);
        read_expect(IRQ_ENABLE, 32'd0, OKAY);
        read_expect(TX_IV, 32'd0, OKAY);
        read_expect(RX_IV, 32'd0, OKAY);
        read_expect(TX_KEY_SLOT, 32'd0, OKAY);
        read_expect(KEY_VALID, 32'd0, OKAY);
        read_expect(TX_SEQ_LO, 32'd1, OKAY);
        read_expect(TX_SEQ_HI, 32'd0, OKAY);
        read_expect(RX_SEQ_LO, 32'd0, OKAY);
        read_expect(RX_SEQ_HI, 32'd0, OKAY);
        read_expect(RX_SLOT, 32'd0, OKAY);
        read_expect(DROP_COUNT, 32'd0, OKAY);
        read_expect(REPLAY_COUNT, 32'd0, OKAY);
        read_expect(STRAY_COUNT, 32'd0, OKAY);
        read_expect(KEY_CMD, 32'd0, OKAY);

        $display("unlisted addresses and partial writes");
        read_expect(12'h034, 32'd0, SLVERR);
        read_expect(12'h04C, 32'd0, SLVERR);
        read_expect(12'h0A4, 32'd0, SLVERR);
        read_expect(12'h002, 32'd0, SLVERR);
        read_expect(12'hFFC, 32'd0, SLVERR);
        write_expect(12'h038, 32'h1, SLVERR);
        axil_write(CTRL, 32'h1, 4'h1, resp);
        if (resp !== SLVERR || enable !== 1'b0) begin
            fail("partial write to CTRL was not refused");
        end

        $display("read-write registers");
        write_expect(IRQ_ENABLE, 32'hffff_ffff, OKAY);
        read_expect(IRQ_ENABLE, 32'h1f, OKAY);
        write_expect(IRQ_ENABLE, 32'd0, OKAY);
        flushes_before = flushes;
        write_expect(TX_KEY_SLOT, 32'h0000_0007, OKAY);
        read_expect(TX_KEY_SLOT, 32'h7, OKAY);
        if (flushes != flushes_before + 1 || tx_slot !== 4'd7) begin
            fail("TX_KEY_SLOT write did not flush once");
        end
        write_expect(STATUS, 32'hffff_ffff, OKAY);
        read_expect(STATUS, 32'd0, OKAY);

        $display("key loading");
        key = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        load_key_slot(4'd5, key);
        if (loaded_key !== key || loaded_slot !== 4'd5) begin
            fail("key schedule got the wrong key or slot");
        end
        read_expect(KEY_VALID, 32'h0000_0020, OKAY);
        read_expect(KEY_WORD0, 32'd0, OKAY);
        read_expect(IRQ_STATUS, 32'h10, OKAY);
        load_key_slot(4'd9, ~key);
        read_expect(KEY_VALID, 32'h0000_0220, OKAY);

        // Reload a slot and try a second command while busy
        flushes_before = flushes;
        dones_before = dones;
        write_expect(KEY_CMD, 32'h5, OKAY);
        if (flushes != flushes_before + 1) begin
            fail("KEY_CMD did not flush once");
        end
        read_expect(KEY_VALID, 32'h0000_0200, OKAY);
        read_expect(STATUS, 32'h2, OKAY);
        write_expect(KEY_CMD, 32'h3, SLVERR);
        wait (dones == dones_before + 1);
        repeat (4) @(posedge clk);
        read_expect(KEY_VALID, 32'h0000_0220, OKAY);
        read_expect(STATUS, 32'h0, OKAY);
        if (loads != 3) begin
            fail($sformatf("%0d key loads started, expected 3", loads));
        end

        $display("interrupts");
        write_expect(IRQ_STATUS, 32'h10, OKAY);
        read_expect(IRQ_STATUS, 32'h0, OKAY);
        pulse(drop);
        pulse(replay);
        pulse(replay);
        pulse(stray);
        read_expect(IRQ_STATUS, 32'h0b, OKAY);
        read_expect(DROP_COUNT, 32'd1, OKAY);
        read_expect(REPLAY_COUNT, 32'd2, OKAY);
        read_expect(STRAY_COUNT, 32'd1, OKAY);
        if (irq !== 1'b0) begin
            fail("irq without an enable");
        end
        write_expect(IRQ_ENABLE, 32'h2, OKAY);
        repeat (2) @(posedge clk);
        if (irq !== 1'b1) begin
            fail("irq not raised by an enabled status bit");
        end
        write_expect(IRQ_STATUS, 32'h2, OKAY);
        repeat (2) @(posedge clk);
        if (irq !== 1'b0) begin
            fail("irq not cleared by write one to clear");
        end
        read_expect(IRQ_STATUS, 32'h09, OKAY);

        // Let a counter wrap
        @(negedge clk);
        drop = 1'b1;
        repeat (65535) @(negedge clk);
        drop = 1'b0;
        read_expect(DROP_COUNT, 32'd0, OKAY);

        $display("protected registers while disabled");
        flushes_before = flushes;
        write_expect(TX_IV, 32'h1122_3344, OKAY);
        read_expect(KEY_VALID, 32'd0, OKAY);
        write_expect(RX_IV, 32'h5566_7788, OKAY);
        write_expect(TX_SEQ_LO, 32'hffff_fffe, OKAY);
        write_expect(TX_SEQ_HI, 32'h0000_0003, OKAY);
        write_expect(RX_SEQ_LO, 32'h0000_0010, OKAY);
        write_expect(RX_SEQ_HI, 32'h0000_0020, OKAY);
        write_expect(RX_SLOT, 32'h0000_000c, OKAY);
        if (flushes != flushes_before + 7) begin
            fail($sformatf("%0d flushes for 7 protected writes", flushes - flushes_before));
        end
        if (tx_iv !== 32'h1122_3344 || rx_iv !== 32'h5566_7788 || tx_seq !== 64'h3_ffff_fffe || rx_last_seq !== 64'h20_0000_0010 || rx_last_slot !== 4'hc) begin
            fail("protected register values not taken");
        end

        $display("sequence numbers");
        pulse(seq_advance);
        pulse(seq_advance);
        read_expect(TX_SEQ_LO, 32'h0, OKAY);
        read_expect(TX_SEQ_HI, 32'h4, OKAY);
        @(negedge clk);
        pass_seq = 64'h0123_4567_89ab_cdef;
        pass_slot = 4'd3;
        pulse(pass);
        read_expect(RX_SEQ_LO, 32'h89ab_cdef, OKAY);
        read_expect(RX_SEQ_HI, 32'h0123_4567, OKAY);
        read_expect(RX_SLOT, 32'h3, OKAY);

        $display("protected registers while enabled");
        load_key_slot(4'd1, key);
        write_expect(CTRL, 32'h1, OKAY);
        flushes_before = flushes;
        write_expect(TX_IV, 32'hdead_beef, SLVERR);
        write_expect(RX_IV, 32'hdead_beef, SLVERR);
        write_expect(TX_SEQ_LO, 32'hdead_beef, SLVERR);
        write_expect(TX_SEQ_HI, 32'hdead_beef, SLVERR);
        write_expect(RX_SEQ_LO, 32'hdead_beef, SLVERR);
        write_expect(RX_SEQ_HI, 32'hdead_beef, SLVERR);
        write_expect(RX_SLOT, 32'hdead_beef, SLVERR);
        if (flushes != flushes_before || tx_iv !== 32'h1122_3344 || key_valid !== 16'h0002) begin
            fail("a refused protected write changed something");
        end
        read_expect(STATUS, 32'h0, OKAY);

        $display("transmit stop");
        write_expect(CTRL, 32'h0, OKAY);
        write_expect(TX_SEQ_LO, 32'hffff_ffff, OKAY);
        write_expect(TX_SEQ_HI, 32'hffff_ffff, OKAY);
        write_expect(IRQ_STATUS, 32'h1f, OKAY);
        write_expect(IRQ_ENABLE, 32'h4, OKAY);
        read_expect(IRQ_STATUS, 32'h0, OKAY);
        write_expect(CTRL, 32'h1, OKAY);
        read_expect(STATUS, 32'h1, OKAY);
        read_expect(IRQ_STATUS, 32'h4, OKAY);
        if (irq !== 1'b1) begin
            fail("irq not raised at the last transmit number");
        end
        write_expect(IRQ_STATUS, 32'h4, OKAY);
        read_expect(IRQ_STATUS, 32'h0, OKAY);
        write_expect(CTRL, 32'h0, OKAY);

        $display("resets in each cycle of a write");
        for (int which = 0; which < 3; which++) begin
            for (int offset = 0; offset < 20; offset++) begin
                write_expect(TX_IV, 32'h0bad_f00d, OKAY);
                reset_during_write(which, offset);
            end
        end

        $display("%0d writes answered SLVERR in a clk-domain reset, %0d kept in an axi_clk-domain reset", refused_in_reset, kept_in_reset);
        if (refused_in_reset == 0 || refused_in_reset == 20 || kept_in_reset == 0 || kept_in_reset == 20) begin
            fail("the reset sweep missed a case");
        end

        $display("transactions started during a clk-domain reset");
        for (int offset = 0; offset < 4; offset++) begin
            logic [31:0] read_value;
            @(negedge clk);
            rst_n = 1'b0;
            repeat (4 + offset) @(posedge clk);
            fork
                axil_read(TX_SEQ_LO, read_value, resp);
                begin
                    repeat (8) @(posedge clk);
                    rst_n = 1'b1;
                end
            join
            if (resp !== OKAY || read_value !== 32'd1) begin
                fail($sformatf("read held over a clk-domain reset gave %08x %b", read_value, resp));
            end
            @(negedge clk);
            rst_n = 1'b0;
            repeat (4 + offset) @(posedge clk);
            fork
                axil_write(RX_IV, 32'h600d_0000 + offset, 4'hf, resp);
                begin
                    repeat (8) @(posedge clk);
                    rst_n = 1'b1;
                end
            join
            if (resp !== OKAY || rx_iv !== 32'h600d_0000 + offset) begin
                fail($sformatf("write held over a clk-domain reset gave %b", resp));
            end
        end

        $display("access in the first cycle after reset");
        reset_all();
        read_expect(TX_SEQ_LO, 32'd1, OKAY);
        $display("%0d axi_clk edges seen by the master", axi_edges);

        if (errors == 0) begin
            $display("PASS oce_regs_tb");
        end else begin
            $error("FAIL oce_regs_tb with %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $fatal(1, "FAIL oce_regs_tb: watchdog");
    end

endmodule
