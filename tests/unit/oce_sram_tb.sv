// SRAM wrapper and macro model bench
`timescale 1ns/1ps
module oce_sram_tb;

    logic clk = 1'b0;
    int errors = 0;

    // Register file
    logic        rf_we = 1'b0;
    logic [5:0]  rf_waddr = '0;
    logic [63:0] rf_wdata = '0;
    logic        rf_re = 1'b0;
    logic [5:0]  rf_raddr = '0;
    wire  [63:0] rf_rdata;

    // Single-port SRAMs
    logic         ram_ce = 1'b0;
    logic         ram_we = 1'b0;
    logic [7:0]   ram_addr = '0;
    logic [127:0] ram_wdata = '0;
    wire  [127:0] ram_rdata;
    logic         key_ce = 1'b0;
    logic         key_we = 1'b0;
    logic [5:0]   key_addr = '0;
    logic [255:0] key_wdata = '0;
    wire  [255:0] key_rdata;

    logic [63:0]  rf_shadow [0:63];
    logic [127:0] ram_shadow [0:255];
    logic [255:0] key_shadow [0:63];

    oce_sram_64x64 u_regfile (
        .clk   (clk),
        .we    (rf_we),
        .waddr (rf_waddr),
        .wdata (rf_wdata),
        .re    (rf_re),
        .raddr (rf_raddr),
        .rdata (rf_rdata)
    );

    oce_sram_256x128 u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    oce_sram_64x256 u_keys (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_we),
        .addr  (key_addr),
        .wdata (key_wdata),
        .rdata (key_rdata)
    );

    always #0.588 clk = ~clk;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // Check each read in the cycle after it
    logic        rf_check = 1'b0;
    logic [63:0] rf_expected;
    logic        ram_check = 1'b0;
    logic [127:0] ram_expected;
    logic        key_check = 1'b0;
    logic [255:0] key_expected;

    always @(posedge clk) begin
        #0.1;
        if (rf_check && rf_rdata !== rf_expected) begin
            fail($sformatf("regfile read %016x, expected %016x", rf_rdata, rf_expected));
        end
        if (ram_check && ram_rdata !== ram_expected) begin
            fail("256x128 read data wrong");
        end
        if (key_check && key_rdata !== key_expected) begin
            fail("64x256 read data wrong");
        end
    end

    initial begin
        // Fill every word
        $display("filling the memories");
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            rf_we = address < 64;
            rf_waddr = 6'(address);
            rf_wdata = {$urandom(), $urandom()};
            rf_shadow[address % 64] = address < 64 ? rf_wdata : rf_shadow[address % 64];
            ram_ce = 1'b1;
            ram_we = 1'b1;
            ram_addr = 8'(address);
            ram_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
            ram_shadow[address] = ram_wdata;
            key_ce = address < 64;
            key_we = 1'b1;
            key_addr = 6'(address);
            key_wdata = {8{$urandom()}};
            if (address < 64) begin
                key_shadow[address] = key_wdata;
            end
        end
        @(negedge clk);
        rf_we = 1'b0;
        ram_ce = 1'b0;
        key_ce = 1'b0;

        // Read and write at random, with regfile reads of the word being written
        $display("random reads and writes");
        for (int step = 0; step < 2000; step++) begin
            @(negedge clk);
            rf_we = $urandom_range(0, 1);
            rf_waddr = 6'($urandom());
            rf_wdata = {$urandom(), $urandom()};
            rf_re = $urandom_range(0, 1);
            rf_raddr = (step % 4 == 0) ? rf_waddr : 6'($urandom());
            ram_ce = $urandom_range(0, 3) != 0;
            ram_we = $urandom_range(0, 1);
            ram_addr = 8'($urandom());
            ram_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
            key_ce = $urandom_range(0, 3) != 0;
            key_we = $urandom_range(0, 1);
            key_addr = 6'($urandom());
            key_wdata = {8{$urandom()}};

            // Expect the words as they stand before this edge's writes
            rf_check = rf_re;
            rf_expected = rf_shadow[rf_raddr];
            ram_check = ram_ce && !ram_we;
            ram_expected = ram_shadow[ram_addr];
            key_check = key_ce && !key_we;
            key_expected = key_shadow[key_addr];
            if (rf_we) begin
                rf_shadow[rf_waddr] = rf_wdata;
            end
            if (ram_ce && ram_we) begin
                ram_shadow[ram_addr] = ram_wdata;
            end
            if (key_ce && key_we) begin
                key_shadow[key_addr] = key_wdata;
            end
        end
        @(negedge clk);
        rf_check = 1'b0;
        ram_check = 1'b0;
        key_check = 1'b0;

        if (errors == 0) begin
            $display("PASS oce_sram_tb");
        end else begin
            $error("FAIL oce_sram_tb with %0d errors", errors);
        end
        $finish;
    end

endmodule
