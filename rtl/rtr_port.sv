// ------------------------------------------------------------------
// rtr_port.sv
// Router input port
// ------------------------------------------------------------------

module rtr_port #(
    parameter int VCS  = 4,
    // Every port has the same logic. The port number only tells the
    // instances apart.
    // verilator lint_off UNUSEDPARAM
    parameter int PORT = 0
    // verilator lint_on UNUSEDPARAM
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // link
    input  logic             lnk_valid,
    input  logic             lnk_head,
    input  logic             lnk_tail,
    input  logic [2:0]       lnk_vc,
    input  logic [255:0]     lnk_data,
    input  logic             lnk_idle,
    output logic [VCS-1:0]   lnk_credit,

    // allocator
    output logic [VCS-1:0]   sa_req,
    output logic [VCS-1:0]   sa_req_more,
    output logic [VCS-1:0]   sa_req_class,
    output logic [3*VCS-1:0] sa_req_port,
    input  logic             sa_gnt,
    input  logic [2:0]       sa_gnt_vc,

    // crossbar
    output logic             xb_valid,
    output logic             xb_head,
    output logic             xb_tail,
    output logic [2:0]       xb_vc,
    output logic [255:0]     xb_data,

    // epoch, tables and configuration
    input  logic             epoch,
    input  logic             rebuild_busy,
    input  logic [10:0]      cfg_dim,
    input  logic [11:0]      cfg_coord,
    input  logic             tbl_wr_en,
    input  logic [7:0]       tbl_wr_addr,
    input  logic [31:0]      tbl_wr_data,
    output logic             shadow_lookup,

    // status
    output logic             quiesced,
    output logic             empty,
    output logic [7:0]       old_packets,
    output logic             err_link,
    output logic             err_grant,
    output logic             err_shadow,
    output logic             err_route
);

    localparam int LOCAL_W = $clog2((128 + VCS - 1) / VCS);

    // input register
    logic                        flit_valid;
    logic                        flit_head;
    logic                        flit_tail;
    logic [2:0]                  flit_vc;
    logic [255:0]                flit_data;
    logic [VCS-1:0]              arrive;

    // VC state
    logic [VCS-1:0]              credit_ok;
    logic [VCS-1:0]              count_zero;
    logic [VCS-1:0]              count_one;
    logic [VCS-1:0]              count_two;
    logic [VCS-1:0]              count_more;
    logic [VCS-1:0][6:0]         next_slot;
    logic [VCS-1:0][LOCAL_W-1:0] next_local;
    logic [LOCAL_W-1:0]          write_local;
    logic [VCS-1:0]              front_head;
    logic [VCS-1:0]              front_tail;
    logic [VCS-1:0]              next_tail;

    // grant and read
    logic [VCS-1:0]              served;
    logic [VCS-1:0]              bypass;
    logic [VCS-1:0]              refill;
    logic                        read_enable;
    logic [6:0]                  read_slot;
    logic [255:0]                read_data;
    logic [VCS-1:0][255:0]       head_data;

    rtr_link_rx #(
        .VCS (VCS)
    ) u_link_rx (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .lnk_valid     (lnk_valid),
        .lnk_head      (lnk_head),
        .lnk_tail      (lnk_tail),
        .lnk_vc        (lnk_vc),
        .lnk_data      (lnk_data),
        .lnk_idle      (lnk_idle),
        .credit_ok     (credit_ok),
        .epoch         (epoch),
        .rebuild_busy  (rebuild_busy),
        .flit_valid    (flit_valid),
        .flit_head     (flit_head),
        .flit_tail     (flit_tail),
        .flit_vc       (flit_vc),
        .flit_data     (flit_data),
        .arrive        (arrive),
        .shadow_lookup (shadow_lookup),
        .quiesced      (quiesced),
        .err_link      (err_link),
        .err_shadow    (err_shadow)
    );

    rtr_vc_buffer #(
        .VCS (VCS)
    ) u_buffer (
        .clk         (clk),
        .rst         (rst),
        .arrive      (arrive),
        .flit_valid  (flit_valid),
        .flit_vc     (flit_vc),
        .flit_tail   (flit_tail),
        .flit_data   (flit_data),
        .lnk_idle    (lnk_idle),
        .served      (served),
        .bypass      (bypass),
        .read_enable (read_enable),
        .read_slot   (read_slot),
        .read_data   (read_data),
        .count_zero  (count_zero),
        .count_one   (count_one),
        .count_two   (count_two),
        .count_more  (count_more),
        .next_slot   (next_slot),
        .next_local  (next_local),
        .write_local (write_local),
        .front_head  (front_head),
        .front_tail  (front_tail),
        .next_tail   (next_tail),
        .credit_ok   (credit_ok),
        .lnk_credit  (lnk_credit),
        .empty       (empty)
    );

    rtr_head_regs #(
        .VCS (VCS)
    ) u_head (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .arrive     (arrive),
        .served     (served),
        .count_zero (count_zero),
        .count_one  (count_one),
        .count_two  (count_two),
        .count_more (count_more),
        .flit_data  (flit_data),
        .read_data  (read_data),
        .bypass     (bypass),
        .refill     (refill),
        .head_data  (head_data)
    );

    rtr_route #(
        .VCS (VCS)
    ) u_route (
        .clk          (clk),
        .rst          (rst),
        .flit_valid   (flit_valid),
        .flit_head    (flit_head),
        .flit_tail    (flit_tail),
        .flit_vc      (flit_vc),
        .flit_header  (flit_data[9:0]),
        .arrive       (arrive),
        .write_local  (write_local),
        .epoch        (epoch),
        .cfg_dim      (cfg_dim),
        .cfg_coord    (cfg_coord),
        .tbl_wr_en    (tbl_wr_en),
        .tbl_wr_addr  (tbl_wr_addr),
        .tbl_wr_data  (tbl_wr_data),
        .count_zero   (count_zero),
        .count_one    (count_one),
        .count_two    (count_two),
        .count_more   (count_more),
        .front_tail   (front_tail),
        .next_tail    (next_tail),
        .next_local   (next_local),
        .served       (served),
        .sa_req       (sa_req),
        .sa_req_more  (sa_req_more),
        .sa_req_port  (sa_req_port),
        .sa_req_class (sa_req_class),
        .err_route    (err_route)
    );

    rtr_switch_if #(
        .VCS (VCS)
    ) u_switch (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .sa_gnt      (sa_gnt),
        .sa_gnt_vc   (sa_gnt_vc),
        .sa_req      (sa_req),
        .sa_req_more (sa_req_more),
        .next_slot   (next_slot),
        .count_two   (count_two),
        .count_more  (count_more),
        .front_head  (front_head),
        .front_tail  (front_tail),
        .refill      (refill),
        .head_data   (head_data),
        .read_data   (read_data),
        .epoch       (epoch),
        .head_arrive ((|arrive) && flit_head),
        .head_epoch  (flit_data[8]),
        .served      (served),
        .read_enable (read_enable),
        .read_slot   (read_slot),
        .xb_valid    (xb_valid),
        .xb_head     (xb_head),
        .xb_tail     (xb_tail),
        .xb_vc       (xb_vc),
        .xb_data     (xb_data),
        .old_packets (old_packets),
        .err_grant   (err_grant)
    );

endmodule
