// ------------------------------------------------------------------
// palmas_rtr.sv
// Torus router input unit, top level
// ------------------------------------------------------------------

// Three VCs a port bring the placed cell count, after the clock tree
// and hold repair, nearest the planned 80,000.
module palmas_rtr #(
    parameter int VCS = 3
) (
    // clocks, resets and test
    input  logic               clk,
    input  logic               rst_n,
    input  logic               reg_clk,
    input  logic               reg_rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,
    input  logic [31:0]        scan_in,
    output logic [31:0]        scan_out,

    // port 0
    input  logic               lnk0_valid,
    input  logic               lnk0_head,
    input  logic               lnk0_tail,
    input  logic [2:0]         lnk0_vc,
    input  logic [255:0]       lnk0_data,
    input  logic               lnk0_idle,
    output logic [VCS-1:0]     lnk0_credit,
    output logic [VCS-1:0]     sa0_req,
    output logic [VCS-1:0]     sa0_req_more,
    output logic [3*VCS-1:0]   sa0_req_port,
    output logic [VCS-1:0]     sa0_req_class,
    input  logic               sa0_gnt,
    input  logic [2:0]         sa0_gnt_vc,
    output logic               xb0_valid,
    output logic               xb0_head,
    output logic               xb0_tail,
    output logic [2:0]         xb0_vc,
    output logic [255:0]       xb0_data,

    // port 1
    input  logic               lnk1_valid,
    input  logic               lnk1_head,
    input  logic               lnk1_tail,
    input  logic [2:0]         lnk1_vc,
    input  logic [255:0]       lnk1_data,
    input  logic               lnk1_idle,
    output logic [VCS-1:0]     lnk1_credit,
    output logic [VCS-1:0]     sa1_req,
    output logic [VCS-1:0]     sa1_req_more,
    output logic [3*VCS-1:0]   sa1_req_port,
    output logic [VCS-1:0]     sa1_req_class,
    input  logic               sa1_gnt,
    input  logic [2:0]         sa1_gnt_vc,
    output logic               xb1_valid,
    output logic               xb1_head,
    output logic               xb1_tail,
    output logic [2:0]         xb1_vc,
    output logic [255:0]       xb1_data,

    // port 2
    input  logic               lnk2_valid,
    input  logic               lnk2_head,
    input  logic               lnk2_tail,
    input  logic [2:0]         lnk2_vc,
    input  logic [255:0]       lnk2_data,
    input  logic               lnk2_idle,
    output logic [VCS-1:0]     lnk2_credit,
    output logic [VCS-1:0]     sa2_req,
    output logic [VCS-1:0]     sa2_req_more,
    output logic [3*VCS-1:0]   sa2_req_port,
    output logic [VCS-1:0]     sa2_req_class,
    input  logic               sa2_gnt,
    input  logic [2:0]         sa2_gnt_vc,
    output logic               xb2_valid,
    output logic               xb2_head,
    output logic               xb2_tail,
    output logic [2:0]         xb2_vc,
    output logic [255:0]       xb2_data,

    // port 3
    input  logic               lnk3_valid,
    input  logic               lnk3_head,
    input  logic               lnk3_tail,
    input  logic [2:0]         lnk3_vc,
    input  logic [255:0]       lnk3_data,
    input  logic               lnk3_idle,
    output logic [VCS-1:0]     lnk3_credit,
    output logic [VCS-1:0]     sa3_req,
    output logic [VCS-1:0]     sa3_req_more,
    output logic [3*VCS-1:0]   sa3_req_port,
    output logic [VCS-1:0]     sa3_req_class,
    input  logic               sa3_gnt,
    input  logic [2:0]         sa3_gnt_vc,
    output logic               xb3_valid,
    output logic               xb3_head,
    output logic               xb3_tail,
    output logic [2:0]         xb3_vc,
    output logic [255:0]       xb3_data,

    // port 4
    input  logic               lnk4_valid,
    input  logic               lnk4_head,
    input  logic               lnk4_tail,
    input  logic [2:0]         lnk4_vc,
    input  logic [255:0]       lnk4_data,
    input  logic               lnk4_idle,
    output logic [VCS-1:0]     lnk4_credit,
    output logic [VCS-1:0]     sa4_req,
    output logic [VCS-1:0]     sa4_req_more,
    output logic [3*VCS-1:0]   sa4_req_port,
    output logic [VCS-1:0]     sa4_req_class,
    input  logic               sa4_gnt,
    input  logic [2:0]         sa4_gnt_vc,
    output logic               xb4_valid,
    output logic               xb4_head,
    output logic               xb4_tail,
    output logic [2:0]         xb4_vc,
    output logic [255:0]       xb4_data,

    // port 5
    input  logic               lnk5_valid,
    input  logic               lnk5_head,
    input  logic               lnk5_tail,
    input  logic [2:0]         lnk5_vc,
    input  logic [255:0]       lnk5_data,
    input  logic               lnk5_idle,
    output logic [VCS-1:0]     lnk5_credit,
    output logic [VCS-1:0]     sa5_req,
    output logic [VCS-1:0]     sa5_req_more,
    output logic [3*VCS-1:0]   sa5_req_port,
    output logic [VCS-1:0]     sa5_req_class,
    input  logic               sa5_gnt,
    input  logic [2:0]         sa5_gnt_vc,
    output logic               xb5_valid,
    output logic               xb5_head,
    output logic               xb5_tail,
    output logic [2:0]         xb5_vc,
    output logic [255:0]       xb5_data,

    // port 6
    input  logic               lnk6_valid,
    input  logic               lnk6_head,
    input  logic               lnk6_tail,
    input  logic [2:0]         lnk6_vc,
    input  logic [255:0]       lnk6_data,
    input  logic               lnk6_idle,
    output logic [VCS-1:0]     lnk6_credit,
    output logic [VCS-1:0]     sa6_req,
    output logic [VCS-1:0]     sa6_req_more,
    output logic [3*VCS-1:0]   sa6_req_port,
    output logic [VCS-1:0]     sa6_req_class,
    input  logic               sa6_gnt,
    input  logic [2:0]         sa6_gnt_vc,
    output logic               xb6_valid,
    output logic               xb6_head,
    output logic               xb6_tail,
    output logic [2:0]         xb6_vc,
    output logic [255:0]       xb6_data,

    // port 7
    input  logic               lnk7_valid,
    input  logic               lnk7_head,
    input  logic               lnk7_tail,
    input  logic [2:0]         lnk7_vc,
    input  logic [255:0]       lnk7_data,
    input  logic               lnk7_idle,
    output logic [VCS-1:0]     lnk7_credit,
    output logic [VCS-1:0]     sa7_req,
    output logic [VCS-1:0]     sa7_req_more,
    output logic [3*VCS-1:0]   sa7_req_port,
    output logic [VCS-1:0]     sa7_req_class,
    input  logic               sa7_gnt,
    input  logic [2:0]         sa7_gnt_vc,
    output logic               xb7_valid,
    output logic               xb7_head,
    output logic               xb7_tail,
    output logic [2:0]         xb7_vc,
    output logic [255:0]       xb7_data,

    // register port
    input  logic               csr_req,
    input  logic               csr_we,
    input  logic [15:0]        csr_addr,
    input  logic [31:0]        csr_wdata,
    output logic               csr_ack,
    output logic [31:0]        csr_rdata,
    output logic               csr_err,
    output logic               csr_irq
);

    logic        core_reset_sync_n;
    logic        reg_reset_sync_n;
    logic        core_reset_in_reg_n;
    logic        reg_reset_in_core_n;
    logic        core_reset;
    logic        reg_reset;
    logic        core_reset_in_reg;
    logic        reg_reset_in_core;
    logic [7:0]  port_reset_pipe;
    logic [7:0]  port_reset;

    logic        epoch;
    logic        rebuild_busy;
    logic        rebuild_done;
    logic        rebuild_start;
    logic        drain_busy;
    logic        drain_start;
    logic        swap;
    logic        epoch_write;
    logic        epoch_value;
    logic [7:0]  quiesced;
    logic [10:0] cfg_dim;
    logic [11:0] cfg_coord;
    logic [7:0]  cfg_twist;
    logic [11:0] cfg_patch;
    logic [2:0]  cfg_dateline;
    logic [7:0]  cfg_repatch;
    logic        tbl_wr_en;
    logic [7:0]  tbl_wr_addr;
    logic [31:0] tbl_wr_data;
    logic        any_shadow_lookup;

    logic [7:0]  port_shadow_lookup;
    logic [7:0]  port_quiesced;
    logic [7:0]  port_empty;
    logic [63:0] port_old_packets;
    logic [7:0]  port_err_link;
    logic [7:0]  port_err_grant;
    logic [7:0]  port_err_shadow;
    logic [7:0]  port_err_route;

    logic        csr_request;
    logic        csr_request_we;
    logic [13:0] csr_request_addr;
    logic [11:0] csr_request_wdata;
    logic        csr_acknowledge;
    logic [31:0] csr_response_rdata;
    logic        csr_response_err;
    logic        csr_irq_level;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    rtr_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_sync_n)
    );

    rtr_sync u_reg_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_reset_sync_n)
    );

    rtr_sync u_core_reset_to_reg (
        .clk (reg_clk),
        .d   (rst_n),
        .q   (core_reset_in_reg_n)
    );

    rtr_sync u_reg_reset_to_core (
        .clk (clk),
        .d   (reg_rst_n),
        .q   (reg_reset_in_core_n)
    );

    // One more register stage per port splits the core reset tree, which
    // reaches every register of the ports within one cycle.
    always_ff @(posedge clk) begin
        port_reset_pipe <= {8{!core_reset_sync_n}};
    end

    // scan mode takes the resets from the pins
    assign core_reset        = scan_mode ? !rst_n      : !core_reset_sync_n;
    assign reg_reset         = scan_mode ? !reg_rst_n  : !reg_reset_sync_n;
    assign core_reset_in_reg = scan_mode ? !rst_n      : !core_reset_in_reg_n;
    assign reg_reset_in_core = scan_mode ? !reg_rst_n  : !reg_reset_in_core_n;
    assign port_reset        = scan_mode ? {8{!rst_n}} : port_reset_pipe;

    // scan chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Input ports
    // ------------------------------------------------------------------

    rtr_port #(
        .VCS  (VCS),
        .PORT (0)
    ) u_port0 (
        .clk           (clk),
        .rst           (port_reset[0]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk0_valid),
        .lnk_head      (lnk0_head),
        .lnk_tail      (lnk0_tail),
        .lnk_vc        (lnk0_vc),
        .lnk_data      (lnk0_data),
        .lnk_idle      (lnk0_idle),
        .lnk_credit    (lnk0_credit),
        .sa_req        (sa0_req),
        .sa_req_more   (sa0_req_more),
        .sa_req_class  (sa0_req_class),
        .sa_req_port   (sa0_req_port),
        .sa_gnt        (sa0_gnt),
        .sa_gnt_vc     (sa0_gnt_vc),
        .xb_valid      (xb0_valid),
        .xb_head       (xb0_head),
        .xb_tail       (xb0_tail),
        .xb_vc         (xb0_vc),
        .xb_data       (xb0_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[0]),
        .quiesced      (port_quiesced[0]),
        .empty         (port_empty[0]),
        .old_packets   (port_old_packets[7:0]),
        .err_link      (port_err_link[0]),
        .err_grant     (port_err_grant[0]),
        .err_shadow    (port_err_shadow[0]),
        .err_route     (port_err_route[0])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (1)
    ) u_port1 (
        .clk           (clk),
        .rst           (port_reset[1]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk1_valid),
        .lnk_head      (lnk1_head),
        .lnk_tail      (lnk1_tail),
        .lnk_vc        (lnk1_vc),
        .lnk_data      (lnk1_data),
        .lnk_idle      (lnk1_idle),
        .lnk_credit    (lnk1_credit),
        .sa_req        (sa1_req),
        .sa_req_more   (sa1_req_more),
        .sa_req_class  (sa1_req_class),
        .sa_req_port   (sa1_req_port),
        .sa_gnt        (sa1_gnt),
        .sa_gnt_vc     (sa1_gnt_vc),
        .xb_valid      (xb1_valid),
        .xb_head       (xb1_head),
        .xb_tail       (xb1_tail),
        .xb_vc         (xb1_vc),
        .xb_data       (xb1_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[1]),
        .quiesced      (port_quiesced[1]),
        .empty         (port_empty[1]),
        .old_packets   (port_old_packets[15:8]),
        .err_link      (port_err_link[1]),
        .err_grant     (port_err_grant[1]),
        .err_shadow    (port_err_shadow[1]),
        .err_route     (port_err_route[1])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (2)
    ) u_port2 (
        .clk           (clk),
        .rst           (port_reset[2]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk2_valid),
        .lnk_head      (lnk2_head),
        .lnk_tail      (lnk2_tail),
        .lnk_vc        (lnk2_vc),
        .lnk_data      (lnk2_data),
        .lnk_idle      (lnk2_idle),
        .lnk_credit    (lnk2_credit),
        .sa_req        (sa2_req),
        .sa_req_more   (sa2_req_more),
        .sa_req_class  (sa2_req_class),
        .sa_req_port   (sa2_req_port),
        .sa_gnt        (sa2_gnt),
        .sa_gnt_vc     (sa2_gnt_vc),
        .xb_valid      (xb2_valid),
        .xb_head       (xb2_head),
        .xb_tail       (xb2_tail),
        .xb_vc         (xb2_vc),
        .xb_data       (xb2_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[2]),
        .quiesced      (port_quiesced[2]),
        .empty         (port_empty[2]),
        .old_packets   (port_old_packets[23:16]),
        .err_link      (port_err_link[2]),
        .err_grant     (port_err_grant[2]),
        .err_shadow    (port_err_shadow[2]),
        .err_route     (port_err_route[2])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (3)
    ) u_port3 (
        .clk           (clk),
        .rst           (port_reset[3]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk3_valid),
        .lnk_head      (lnk3_head),
        .lnk_tail      (lnk3_tail),
        .lnk_vc        (lnk3_vc),
        .lnk_data      (lnk3_data),
        .lnk_idle      (lnk3_idle),
        .lnk_credit    (lnk3_credit),
        .sa_req        (sa3_req),
        .sa_req_more   (sa3_req_more),
        .sa_req_class  (sa3_req_class),
        .sa_req_port   (sa3_req_port),
        .sa_gnt        (sa3_gnt),
        .sa_gnt_vc     (sa3_gnt_vc),
        .xb_valid      (xb3_valid),
        .xb_head       (xb3_head),
        .xb_tail       (xb3_tail),
        .xb_vc         (xb3_vc),
        .xb_data       (xb3_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[3]),
        .quiesced      (port_quiesced[3]),
        .empty         (port_empty[3]),
        .old_packets   (port_old_packets[31:24]),
        .err_link      (port_err_link[3]),
        .err_grant     (port_err_grant[3]),
        .err_shadow    (port_err_shadow[3]),
        .err_route     (port_err_route[3])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (4)
    ) u_port4 (
        .clk           (clk),
        .rst           (port_reset[4]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk4_valid),
        .lnk_head      (lnk4_head),
        .lnk_tail      (lnk4_tail),
        .lnk_vc        (lnk4_vc),
        .lnk_data      (lnk4_data),
        .lnk_idle      (lnk4_idle),
        .lnk_credit    (lnk4_credit),
        .sa_req        (sa4_req),
        .sa_req_more   (sa4_req_more),
        .sa_req_class  (sa4_req_class),
        .sa_req_port   (sa4_req_port),
        .sa_gnt        (sa4_gnt),
        .sa_gnt_vc     (sa4_gnt_vc),
        .xb_valid      (xb4_valid),
        .xb_head       (xb4_head),
        .xb_tail       (xb4_tail),
        .xb_vc         (xb4_vc),
        .xb_data       (xb4_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[4]),
        .quiesced      (port_quiesced[4]),
        .empty         (port_empty[4]),
        .old_packets   (port_old_packets[39:32]),
        .err_link      (port_err_link[4]),
        .err_grant     (port_err_grant[4]),
        .err_shadow    (port_err_shadow[4]),
        .err_route     (port_err_route[4])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (5)
    ) u_port5 (
        .clk           (clk),
        .rst           (port_reset[5]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk5_valid),
        .lnk_head      (lnk5_head),
        .lnk_tail      (lnk5_tail),
        .lnk_vc        (lnk5_vc),
        .lnk_data      (lnk5_data),
        .lnk_idle      (lnk5_idle),
        .lnk_credit    (lnk5_credit),
        .sa_req        (sa5_req),
        .sa_req_more   (sa5_req_more),
        .sa_req_class  (sa5_req_class),
        .sa_req_port   (sa5_req_port),
        .sa_gnt        (sa5_gnt),
        .sa_gnt_vc     (sa5_gnt_vc),
        .xb_valid      (xb5_valid),
        .xb_head       (xb5_head),
        .xb_tail       (xb5_tail),
        .xb_vc         (xb5_vc),
        .xb_data       (xb5_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[5]),
        .quiesced      (port_quiesced[5]),
        .empty         (port_empty[5]),
        .old_packets   (port_old_packets[47:40]),
        .err_link      (port_err_link[5]),
        .err_grant     (port_err_grant[5]),
        .err_shadow    (port_err_shadow[5]),
        .err_route     (port_err_route[5])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (6)
    ) u_port6 (
        .clk           (clk),
        .rst           (port_reset[6]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk6_valid),
        .lnk_head      (lnk6_head),
        .lnk_tail      (lnk6_tail),
        .lnk_vc        (lnk6_vc),
        .lnk_data      (lnk6_data),
        .lnk_idle      (lnk6_idle),
        .lnk_credit    (lnk6_credit),
        .sa_req        (sa6_req),
        .sa_req_more   (sa6_req_more),
        .sa_req_class  (sa6_req_class),
        .sa_req_port   (sa6_req_port),
        .sa_gnt        (sa6_gnt),
        .sa_gnt_vc     (sa6_gnt_vc),
        .xb_valid      (xb6_valid),
        .xb_head       (xb6_head),
        .xb_tail       (xb6_tail),
        .xb_vc         (xb6_vc),
        .xb_data       (xb6_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[6]),
        .quiesced      (port_quiesced[6]),
        .empty         (port_empty[6]),
        .old_packets   (port_old_packets[55:48]),
        .err_link      (port_err_link[6]),
        .err_grant     (port_err_grant[6]),
        .err_shadow    (port_err_shadow[6]),
        .err_route     (port_err_route[6])
    );

    rtr_port #(
        .VCS  (VCS),
        .PORT (7)
    ) u_port7 (
        .clk           (clk),
        .rst           (port_reset[7]),
        .scan_en       (scan_en),
        .lnk_valid     (lnk7_valid),
        .lnk_head      (lnk7_head),
        .lnk_tail      (lnk7_tail),
        .lnk_vc        (lnk7_vc),
        .lnk_data      (lnk7_data),
        .lnk_idle      (lnk7_idle),
        .lnk_credit    (lnk7_credit),
        .sa_req        (sa7_req),
        .sa_req_more   (sa7_req_more),
        .sa_req_class  (sa7_req_class),
        .sa_req_port   (sa7_req_port),
        .sa_gnt        (sa7_gnt),
        .sa_gnt_vc     (sa7_gnt_vc),
        .xb_valid      (xb7_valid),
        .xb_head       (xb7_head),
        .xb_tail       (xb7_tail),
        .xb_vc         (xb7_vc),
        .xb_data       (xb7_data),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .cfg_dim       (cfg_dim),
        .cfg_coord     (cfg_coord),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .shadow_lookup (port_shadow_lookup[7]),
        .quiesced      (port_quiesced[7]),
        .empty         (port_empty[7]),
        .old_packets   (port_old_packets[63:56]),
        .err_link      (port_err_link[7]),
        .err_grant     (port_err_grant[7]),
        .err_shadow    (port_err_shadow[7]),
        .err_route     (port_err_route[7])
    );

    // ------------------------------------------------------------------
    // Rebuild and drain
    // ------------------------------------------------------------------

    // This OR collects flags from all eight port slots, so nothing but the
    // engine's clock-gate enable and write enable follows it.
    assign any_shadow_lookup = |port_shadow_lookup;

    rtr_coord_engine u_coord (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .start             (rebuild_start),
        .cfg_dim           (cfg_dim),
        .cfg_twist         (cfg_twist),
        .cfg_patch         (cfg_patch),
        .cfg_dateline      (cfg_dateline),
        .any_shadow_lookup (any_shadow_lookup),
        .tbl_wr_en         (tbl_wr_en),
        .tbl_wr_addr       (tbl_wr_addr),
        .tbl_wr_data       (tbl_wr_data),
        .busy              (rebuild_busy),
        .done              (rebuild_done)
    );

    rtr_drain u_drain (
        .clk           (clk),
        .reset         (core_reset),
        .start         (drain_start),
        .repatch       (cfg_repatch),
        .epoch_write   (epoch_write),
        .epoch_value   (epoch_value),
        .port_quiesced (port_quiesced),
        .epoch         (epoch),
        .busy          (drain_busy),
        .swap          (swap),
        .quiesced      (quiesced)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    rtr_csr #(
        .VCS (VCS)
    ) u_csr (
        .clk              (clk),
        .reset            (core_reset),
        .reg_reset        (reg_reset_in_core),
        .scan_en          (scan_en),
        .request          (csr_request),
        .request_we       (csr_request_we),
        .request_addr     (csr_request_addr),
        .request_wdata    (csr_request_wdata),
        .acknowledge      (csr_acknowledge),
        .response_rdata   (csr_response_rdata),
        .response_err     (csr_response_err),
        .irq              (csr_irq_level),
        .cfg_dim          (cfg_dim),
        .cfg_coord        (cfg_coord),
        .cfg_twist        (cfg_twist),
        .cfg_patch        (cfg_patch),
        .cfg_dateline     (cfg_dateline),
        .cfg_repatch      (cfg_repatch),
        .rebuild_start    (rebuild_start),
        .drain_start      (drain_start),
        .epoch_write      (epoch_write),
        .epoch_value      (epoch_value),
        .rebuild_busy     (rebuild_busy),
        .rebuild_done     (rebuild_done),
        .drain_busy       (drain_busy),
        .swap             (swap),
        .epoch            (epoch),
        .quiesced         (quiesced),
        .port_empty       (port_empty),
        .port_old_packets (port_old_packets),
        .port_err_link    (port_err_link),
        .port_err_grant   (port_err_grant),
        .port_err_shadow  (port_err_shadow),
        .port_err_route   (port_err_route)
    );

    rtr_csr_port u_csr_port (
        .reg_clk        (reg_clk),
        .reg_reset      (reg_reset),
        .core_reset     (core_reset_in_reg),
        .csr_req        (csr_req),
        .csr_we         (csr_we),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (csr_ack),
        .csr_rdata      (csr_rdata),
        .csr_err        (csr_err),
        .csr_irq        (csr_irq),
        .request        (csr_request),
        .request_we     (csr_request_we),
        .request_addr   (csr_request_addr),
        .request_wdata  (csr_request_wdata),
        .acknowledge    (csr_acknowledge),
        .response_rdata (csr_response_rdata),
        .response_err   (csr_response_err),
        .irq            (csr_irq_level)
    );

endmodule
