`timescale 1ns/1ps
// ------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the final netlist
// ------------------------------------------------------------------

module scan_shift_tb #(
    parameter int VCS = 3
);

    localparam int PORTS        = 8;
    localparam int CHAINS       = 32;
    localparam int MARGIN       = 64;
    localparam int WALK_LENGTH  = 128;
    localparam int WALK_PERIOD  = 32;
    localparam int MAX_CYCLES   = 4096;
    localparam realtime SHIFT_PERIOD = 10ns;
    localparam realtime REG_OFFSET   = 2.5ns;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic                          clk     = 1'b0;
    logic                          reg_clk = 1'b0;
    logic                          rst_n;
    logic                          reg_rst_n;
    logic                          scan_en;
    logic                          scan_mode;
    logic [CHAINS-1:0]             scan_in;
    wire  [CHAINS-1:0]             scan_out;

    logic [PORTS-1:0]              lnk_valid;
    logic [PORTS-1:0]              lnk_head;
    logic [PORTS-1:0]              lnk_tail;
    logic [PORTS-1:0][2:0]         lnk_vc;
    logic [PORTS-1:0][255:0]       lnk_data;
    logic [PORTS-1:0]              lnk_idle;
    wire  [PORTS-1:0][VCS-1:0]     lnk_credit;
    wire  [PORTS-1:0][VCS-1:0]     sa_req;
    wire  [PORTS-1:0][VCS-1:0]     sa_req_more;
    wire  [PORTS-1:0][3*VCS-1:0]   sa_req_port;
    wire  [PORTS-1:0][VCS-1:0]     sa_req_class;
    logic [PORTS-1:0]              sa_gnt;
    logic [PORTS-1:0][2:0]         sa_gnt_vc;
    wire  [PORTS-1:0]              xb_valid;
    wire  [PORTS-1:0]              xb_head;
    wire  [PORTS-1:0]              xb_tail;
    wire  [PORTS-1:0][2:0]         xb_vc;
    wire  [PORTS-1:0][255:0]       xb_data;

    logic                          csr_req;
    logic                          csr_we;
    logic [15:0]                   csr_addr;
    logic [31:0]                   csr_wdata;
    wire                           csr_ack;
    wire  [31:0]                   csr_rdata;
    wire                           csr_err;
    wire                           csr_irq;

    palmas_rtr dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .lnk0_valid       (lnk_valid[0]),
        .lnk0_head        (lnk_head[0]),
        .lnk0_tail        (lnk_tail[0]),
        .lnk0_vc          (lnk_vc[0]),
        .lnk0_data        (lnk_data[0]),
        .lnk0_idle        (lnk_idle[0]),
        .lnk0_credit      (lnk_credit[0]),
        .sa0_req          (sa_req[0]),
        .sa0_req_more     (sa_req_more[0]),
        .sa0_req_port     (sa_req_port[0]),
        .sa0_req_class    (sa_req_class[0]),
        .sa0_gnt          (sa_gnt[0]),
        .sa0_gnt_vc       (sa_gnt_vc[0]),
        .xb0_valid        (xb_valid[0]),
        .xb0_head         (xb_head[0]),
        .xb0_tail         (xb_tail[0]),
        .xb0_vc           (xb_vc[0]),
        .xb0_data         (xb_data[0]),
        .lnk1_valid       (lnk_valid[1]),
        .lnk1_head        (lnk_head[1]),
        .lnk1_tail        (lnk_tail[1]),
        .lnk1_vc          (lnk_vc[1]),
        .lnk1_data        (lnk_data[1]),
        .lnk1_idle        (lnk_idle[1]),
        .lnk1_credit      (lnk_credit[1]),
        .sa1_req          (sa_req[1]),
        .sa1_req_more     (sa_req_more[1]),
        .sa1_req_port     (sa_req_port[1]),
        .sa1_req_class    (sa_req_class[1]),
        .sa1_gnt          (sa_gnt[1]),
        .sa1_gnt_vc       (sa_gnt_vc[1]),
        .xb1_valid        (xb_valid[1]),
        .xb1_head         (xb_head[1]),
        .xb1_tail         (xb_tail[1]),
        .xb1_vc           (xb_vc[1]),
        .xb1_data         (xb_data[1]),
        .lnk2_valid       (lnk_valid[2]),
        .lnk2_head        (lnk_head[2]),
        .lnk2_tail        (lnk_tail[2]),
        .lnk2_vc          (lnk_vc[2]),
        .lnk2_data        (lnk_data[2]),
        .lnk2_idle        (lnk_idle[2]),
        .lnk2_credit      (lnk_credit[2]),
        .sa2_req          (sa_req[2]),
        .sa2_req_more     (sa_req_more[2]),
        .sa2_req_port     (sa_req_port[2]),
        .sa2_req_class    (sa_req_class[2]),
        .sa2_gnt          (sa_gnt[2]),
        .sa2_gnt_vc       (sa_gnt_vc[2]),
        .xb2_valid        (xb_valid[2]),
        .xb2_head         (xb_head[2]),
        .xb2_tail         (xb_tail[2]),
        .xb2_vc           (xb_vc[2]),
        .xb2_data         (xb_data[2]),
        .lnk3_valid       (lnk_valid[3]),
        .lnk3_head        (lnk_head[3]),
        .lnk3_tail        (lnk_tail[3]),
        .lnk3_vc          (lnk_vc[3]),
        .lnk3_data        (lnk_data[3]),
        .lnk3_idle        (lnk_idle[3]),
        .lnk3_credit      (lnk_credit[3]),
        .sa3_req          (sa_req[3]),
        .sa3_req_more     (sa_req_more[3]),
        .sa3_req_port     (sa_req_port[3]),
        .sa3_req_class    (sa_req_class[3]),
        .sa3_gnt          (sa_gnt[3]),
        .sa3_gnt_vc       (sa_gnt_vc[3]),
        .xb3_valid        (xb_valid[3]),
        .xb3_head         (xb_head[3]),
        .xb3_tail         (xb_tail[3]),
        .xb3_vc           (xb_vc[3]),
        .xb3_data         (xb_data[3]),
        .lnk4_valid       (lnk_valid[4]),
        .lnk4_head        (lnk_head[4]),
        .lnk4_tail        (lnk_tail[4]),
        .lnk4_vc          (lnk_vc[4]),
        .lnk4_data        (lnk_data[4]),
        .lnk4_idle        (lnk_idle[4]),
        .lnk4_credit      (lnk_credit[4]),
        .sa4_req          (sa_req[4]),
        .sa4_req_more     (sa_req_more[4]),
        .sa4_req_port     (sa_req_port[4]),
        .sa4_req_class    (sa_req_class[4]),
        .sa4_gnt          (sa_gnt[4]),
        .sa4_gnt_vc       (sa_gnt_vc[4]),
        .xb4_valid        (xb_valid[4]),
        .xb4_head         (xb_head[4]),
        .xb4_tail         (xb_tail[4]),
        .xb4_vc           (xb_vc[4]),
        .xb4_data         (xb_data[4]),
        .lnk5_valid       (lnk_valid[5]),
        .lnk5_head        (lnk_head[5]),
        .lnk5_tail        (lnk_tail[5]),
        .lnk5_vc          (lnk_vc[5]),
        .lnk5_data        (lnk_data[5]),
        .lnk5_idle        (lnk_idle[5]),
        .lnk5_credit      (lnk_credit[5]),
        .sa5_req          (sa_req[5]),
        .sa5_req_more     (sa_req_more[5]),
        .sa5_req_port     (sa_req_port[5]),
        .sa5_req_class    (sa_req_class[5]),
        .sa5_gnt          (sa_gnt[5]),
        .sa5_gnt_vc       (sa_gnt_vc[5]),
        .xb5_valid        (xb_valid[5]),
        .xb5_head         (xb_head[5]),
        .xb5_tail         (xb_tail[5]),
        .xb5_vc           (xb_vc[5]),
        .xb5_data         (xb_data[5]),
        .lnk6_valid       (lnk_valid[6]),
        .lnk6_head        (lnk_head[6]),
        .lnk6_tail        (lnk_tail[6]),
        .lnk6_vc          (lnk_vc[6]),
        .lnk6_data        (lnk_data[6]),
        .lnk6_idle        (lnk_idle[6]),
        .lnk6_credit      (lnk_credit[6]),
        .sa6_req          (sa_req[6]),
        .sa6_req_more     (sa_req_more[6]),
        .sa6_req_port     (sa_req_port[6]),
        .sa6_req_class    (sa_req_class[6]),
        .sa6_gnt          (sa_gnt[6]),
        .sa6_gnt_vc       (sa_gnt_vc[6]),
        .xb6_valid        (xb_valid[6]),
        .xb6_head         (xb_head[6]),
        .xb6_tail         (xb_tail[6]),
        .xb6_vc           (xb_vc[6]),
        .xb6_data         (xb_data[6]),
        .lnk7_valid       (lnk_valid[7]),
        .lnk7_head        (lnk_head[7]),
        .lnk7_tail        (lnk_tail[7]),
        .lnk7_vc          (lnk_vc[7]),
        .lnk7_data        (lnk_data[7]),
        .lnk7_idle        (lnk_idle[7]),
        .lnk7_credit      (lnk_credit[7]),
        .sa7_req          (sa_req[7]),
        .sa7_req_more     (sa_req_more[7]),
        .sa7_req_port     (sa_req_port[7]),
        .sa7_req_class    (sa_req_class[7]),
        .sa7_gnt          (sa_gnt[7]),
        .sa7_gnt_vc       (sa_gnt_vc[7]),
        .xb7_valid        (xb_valid[7]),
        .xb7_head         (xb_head[7]),
        .xb7_tail         (xb_tail[7]),
        .xb7_vc           (xb_vc[7]),
        .xb7_data         (xb_data[7]),
        .csr_req          (csr_req),
        .csr_we           (csr_we),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata),
        .csr_err          (csr_err),
        .csr_irq          (csr_irq)
    );

    // ------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------

    int    chain_length [CHAINS];
    int    chain_parity [CHAINS];
    string chain_clock  [CHAINS];
    int    longest;
    int    pattern_length;
    int    total_cycles;

    task automatic read_chains();
        string file_name;
        int    file;
        int    chain;
        int    length;
        int    parity;
        string clock_name;
        bit    seen [CHAINS];
        if (!$value$plusargs("chains=%s", file_name)) begin
            $fatal(1, "FAIL scan shift: no chain table (+chains=FILE)");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "FAIL scan shift: chain table %s cannot be read", file_name);
        end
        while ($fscanf(file, "%d %d %s %d", chain, length, clock_name, parity) == 4) begin
            if (chain < 0 || chain >= CHAINS || length < 1 || parity > 1
                || !(clock_name inside {"clk", "reg_clk"})) begin
                $fatal(1, "FAIL scan shift: bad chain table row %0d %0d %s %0d", chain, length, clock_name, parity);
            end
            chain_length[chain] = length;
            chain_parity[chain] = parity;
            chain_clock[chain]  = clock_name;
            seen[chain]         = 1;
        end
        $fclose(file);
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!seen[i]) begin
                $fatal(1, "FAIL scan shift: chain table has no row for chain %0d", i);
            end
            if (chain_length[i] > longest) begin
                longest = chain_length[i];
            end
        end
        pattern_length = longest + MARGIN;
        if (pattern_length < 2 * WALK_LENGTH + MARGIN) begin
            pattern_length = 2 * WALK_LENGTH + MARGIN;
        end
        total_cycles = pattern_length + longest + MARGIN;
        if (total_cycles > MAX_CYCLES) begin
            $fatal(1, "FAIL scan shift: longest chain %0d out of range", longest);
        end
    endtask

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------

    // Each chain gets its own pattern: a walking one, a walking zero,
    // then bits of a 32-bit LFSR, so a chain fed from another one is
    // told apart too. Zeros follow the pattern.
    logic pattern [CHAINS][MAX_CYCLES];

    task automatic make_patterns();
        logic [31:0] lfsr;
        for (int i = 0; i < CHAINS; i++) begin
            lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (i + 1));
            for (int j = 0; j < MAX_CYCLES; j++) begin
                if (j < WALK_LENGTH) begin
                    pattern[i][j] = ((j + i) % WALK_PERIOD) == 0;
                end else if (j < 2 * WALK_LENGTH) begin
                    pattern[i][j] = ((j + i) % WALK_PERIOD) != 0;
                end else if (j < pattern_length) begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    pattern[i][j] = lfsr[0];
                end else begin
                    pattern[i][j] = 1'b0;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Both clocks shift at the shift period; reg_clk is offset so that
    // the two domains never share an edge. They start low without an
    // event, because a falling edge at time 0 would count as a shift.
    initial begin
        forever begin
            #(SHIFT_PERIOD / 2) clk = ~clk;
        end
    end

    initial begin
        #(REG_OFFSET);
        forever begin
            #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------

    // Scan-in bit j enters on rising edge j. After edge n the last flop
    // of a chain of length L holds bit n-L+1, inverted when the chain's
    // parity is odd; the output is sampled at the falling edge.
    logic observed    [CHAINS][MAX_CYCLES];
    int   mismatches  [CHAINS];
    int   unknowns    [CHAINS];
    int   first_wrong [CHAINS];
    int   edges       [2];
    bit   running;

    function automatic int domain_of(int chain);
        return chain_clock[chain] == "reg_clk" ? 1 : 0;
    endfunction

    task automatic shift_domain(int domain);
        int   n;
        int   j;
        logic expected;
        if (!running || edges[domain] >= total_cycles) begin
            return;
        end
        n = edges[domain];
        for (int i = 0; i < CHAINS; i++) begin
            if (domain_of(i) != domain) begin
                continue;
            end
            observed[i][n] = scan_out[i];
            j = n - chain_length[i] + 1;
            if (j >= 0) begin
                expected = pattern[i][j] ^ chain_parity[i][0];
                if (scan_out[i] !== expected) begin
                    if (mismatches[i] == 0) begin
                        first_wrong[i] = n;
                    end
                    mismatches[i]++;
                end
                if ($isunknown(scan_out[i])) begin
                    unknowns[i]++;
                end
            end
            scan_in[i] = pattern[i][n + 1];
        end
        edges[domain]++;
    endtask

    always @(negedge clk) begin
        shift_domain(0);
    end

    always @(negedge reg_clk) begin
        shift_domain(1);
    end

    // Delay and inversion at which a failing chain does give the pattern
    // back, to name the fault
    function automatic string diagnose(int chain);
        int cycles;
        cycles = edges[domain_of(chain)];
        for (int delay = 1; delay < cycles - MARGIN; delay++) begin
            for (int parity = 0; parity < 2; parity++) begin
                bit agrees = 1;
                for (int n = delay - 1; n < cycles && agrees; n++) begin
                    if (observed[chain][n] !== (pattern[chain][n - delay + 1] ^ parity[0])) begin
                        agrees = 0;
                    end
                end
                if (agrees) begin
                    return $sformatf("gives the pattern back after %0d cycles with parity %0d", delay, parity);
                end
            end
        end
        return "gives the pattern back at no delay or parity";
    endfunction

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        int failed;
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        lnk_valid = '0;
        lnk_head  = '0;
        lnk_tail  = '0;
        lnk_vc    = '0;
        lnk_data  = '0;
        lnk_idle  = '0;
        sa_gnt    = '0;
        sa_gnt_vc = '0;
        csr_req   = 1'b0;
        csr_we    = 1'b0;
        csr_addr  = '0;
        csr_wdata = '0;

        read_chains();
        make_patterns();
        for (int i = 0; i < CHAINS; i++) begin
            scan_in[i]     = pattern[i][0];
            mismatches[i]  = 0;
            unknowns[i]    = 0;
            first_wrong[i] = -1;
        end
        edges   = '{0, 0};
        running = 1;
        wait (edges[0] >= total_cycles && edges[1] >= total_cycles);

        $display("%5s %6s %7s %6s %10s %8s", "chain", "length", "clock", "parity", "mismatches", "unknowns");
        failed = 0;
        for (int i = 0; i < CHAINS; i++) begin
            $display("%5d %6d %7s %6d %10d %8d", i, chain_length[i], chain_clock[i], chain_parity[i],
                     mismatches[i], unknowns[i]);
            if (mismatches[i] != 0) begin
                failed++;
                $error("chain %0d: first mismatch at cycle %0d; it %s (table: %0d cycles, parity %0d)",
                       i, first_wrong[i], diagnose(i), chain_length[i], chain_parity[i]);
            end
        end
        if (failed != 0) begin
            $display("FAIL scan shift: %0d of %0d chains do not give the pattern back", failed, CHAINS);
        end else begin
            $display("PASS scan shift: %0d chains, %0d to %0d flops, %0d pattern bits each, no unknown after flush",
                     CHAINS, chain_length.min()[0], longest, pattern_length);
        end
        $finish;
    end

endmodule
