module anchovy_arc #(
    parameter int TAPS = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    // samples in, west
    input  logic        smp_valid,
    input  logic [51:0] smp_data,

    // corrected data out, east
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [5:0]  out_range,

    // message port, south
    input  logic        msg_in_valid,
    input  logic [63:0] msg_in_data,
    output logic        msg_in_ready,
    output logic        msg_out_valid,
    output logic [63:0] msg_out_data,
    input  logic        msg_out_ready,

    // scan, south
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // front end serial link, north
    output logic        fe_ser_clk,
    output logic        fe_ser_data,
    output logic        fe_ser_frame,
    input  logic        fe_ser_settled
);

    // resets
    logic         reset_input;
    logic         reset_detect;
    logic         reset_hist;
    logic         reset_range;
    logic         reset_lookahead;
    logic         reset_coef;
    logic         reset_eq;
    logic         reset_log;
    logic         reset_msg;
    logic         phy_rst_n;

    // input stage
    logic         in_valid;
    logic [51:0]  in_data;
    logic [5:0]   in_tag;
    logic         in_known;
    logic         in_epoch;

    // detector
    logic         det_valid;
    logic         det_high;
    logic         det_low;
    logic [5:0]   det_tag;
    logic         det_epoch;
    logic         det_first;
    logic         window_end;
    logic         window_quiet;
    logic [16:0]  over_count_high;
    logic [16:0]  over_count_low;
    logic [31:0]  window_count;

    // ranging controller
    logic         cmd_valid;
    logic [15:0]  cmd_data;
    logic         settled;
    logic [5:0]   tag_now;
    logic         tag_known_now;
    logic         tag_epoch_now;
    logic         busy;
    logic [5:0]   range_state;
    logic         late_sticky;
    logic         timeout_sticky;
    logic         log_valid;
    logic [63:0]  log_entry;

    // histogram
    logic         swap_busy;
    logic         active_bank;
    logic         clear_busy;

    // range log
    logic [8:0]   log_held;
    logic [15:0]  log_dropped;
    logic         overflow_sticky;

    // look-ahead buffer
    logic         la_step;
    logic         la_valid;
    logic [51:0]  la_data;
    logic [5:0]   la_tag;
    logic         la_known;
    logic         la_restart;

    // coefficients
    logic         fetch_request;
    logic [5:0]   fetch_range;
    logic         fetch_valid;
    logic [255:0] fetch_data;
    logic         coef_written;
    logic [5:0]   coef_written_range;

    // configuration
    logic         hist_enable;
    logic         range_enable;
    logic [11:0]  thr_high;
    logic [11:0]  thr_low;
    logic [15:0]  window_length;
    logic [7:0]   release_count;
    logic [11:0]  lookahead_depth;
    logic [9:0]   tag_delay;
    logic [7:0]   fall_timeout;
    logic [15:0]  rise_timeout;
    logic         window_write;
    logic         lookahead_write;
    logic         swap_request;
    logic         pop_write;
    logic [8:0]   pop_count;
    logic         clear_late;
    logic         clear_timeout;
    logic         clear_overflow;

    // message port accesses
    logic         table_request;
    logic         table_write;
    logic [5:0]   table_address;
    logic [9:0]   table_write_data;
    logic         table_ack;
    logic [9:0]   table_read_data;
    logic         coef_request;
    logic         coef_write;
    logic [7:0]   coef_address;
    logic [63:0]  coef_write_data;
    logic         coef_ack;
    logic [63:0]  coef_read_data;
    logic         hist_request;
    logic [7:0]   hist_address;
    logic         hist_ack;
    logic [63:0]  hist_read_data;
    logic         log_request;
    logic [7:0]   log_address;
    logic         log_ack;
    logic [63:0]  log_read_data;

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    arc_reset u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .reset_input     (reset_input),
        .reset_detect    (reset_detect),
        .reset_hist      (reset_hist),
        .reset_range     (reset_range),
        .reset_lookahead (reset_lookahead),
        .reset_coef      (reset_coef),
        .reset_eq        (reset_eq),
        .reset_log       (reset_log),
        .reset_msg       (reset_msg),
        .phy_rst_n       (phy_rst_n)
    );

    arc_input u_input (
        .clk           (clk),
        .reset         (reset_input),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .tag_now       (tag_now),
        .tag_known_now (tag_known_now),
        .tag_epoch_now (tag_epoch_now),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_tag        (in_tag),
        .in_known      (in_known),
        .in_epoch      (in_epoch)
    );

    arc_detect u_detect (
        .clk             (clk),
        .reset           (reset_detect),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_data         (in_data),
        .in_tag          (in_tag),
        .in_epoch        (in_epoch),
        .thr_high        (thr_high),
        .thr_low         (thr_low),
        .window_length   (window_length),
        .window_write    (window_write),
        .det_valid       (det_valid),
        .det_high        (det_high),
        .det_low         (det_low),
        .det_tag         (det_tag),
        .det_epoch       (det_epoch),
        .det_first       (det_first),
        .window_end      (window_end),
        .window_quiet    (window_quiet),
        .over_count_high (over_count_high),
        .over_count_low  (over_count_low),
        .window_count    (window_count)
    );

    arc_hist u_hist (
        .clk            (clk),
        .reset          (reset_hist),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .hist_enable    (hist_enable),
        .swap_request   (swap_request),
        .hist_request   (hist_request),
        .hist_address   (hist_address),
        .hist_ack       (hist_ack),
        .hist_read_data (hist_read_data),
        .swap_busy      (swap_busy),
        .active_bank    (active_bank),
        .clear_busy     (clear_busy)
    );

    arc_range u_range (
        .clk              (clk),
        .reset            (reset_range),
        .det_valid        (det_valid),
        .det_high         (det_high),
        .det_first        (det_first),
        .window_end       (window_end),
        .window_quiet     (window_quiet),
        .range_enable     (range_enable),
        .release_count    (release_count),
        .tag_delay        (tag_delay),
        .fall_timeout     (fall_timeout),
        .rise_timeout     (rise_timeout),
        .lookahead_depth  (lookahead_depth),
        .settled          (settled),
        .clear_late       (clear_late),
        .clear_timeout    (clear_timeout),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_ack        (table_ack),
        .table_read_data  (table_read_data),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .tag_now          (tag_now),
        .tag_known_now    (tag_known_now),
        .tag_epoch_now    (tag_epoch_now),
        .busy             (busy),
        .range_state      (range_state),
        .late_sticky      (late_sticky),
        .timeout_sticky   (timeout_sticky),
        .log_valid        (log_valid),
        .log_entry        (log_entry)
    );

    // scan shift sends no command to the front end
    fe_phy u_phy (
        .clk         (clk),
        .rst_n       (phy_rst_n),
        .cmd_valid   (cmd_valid & ~scan_en),
        .cmd_data    (cmd_data),
        .settled     (settled),
        .ser_clk     (fe_ser_clk),
        .ser_data    (fe_ser_data),
        .ser_frame   (fe_ser_frame),
        .ser_settled (fe_ser_settled)
    );

    arc_log u_log (
        .clk             (clk),
        .reset           (reset_log),
        .scan_en         (scan_en),
        .log_valid       (log_valid),
        .log_entry       (log_entry),
        .pop_write       (pop_write),
        .pop_count       (pop_count),
        .clear_overflow  (clear_overflow),
        .log_request     (log_request),
        .log_address     (log_address),
        .log_ack         (log_ack),
        .log_read_data   (log_read_data),
        .log_held        (log_held),
        .log_dropped     (log_dropped),
        .overflow_sticky (overflow_sticky)
    );

    arc_lookahead u_lookahead (
        .clk             (clk),
        .reset           (reset_lookahead),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_data         (in_data),
        .in_tag          (in_tag),
        .in_known        (in_known),
        .lookahead_depth (lookahead_depth),
        .lookahead_write (lookahead_write),
        .la_step         (la_step),
        .la_valid        (la_valid),
        .la_data         (la_data),
        .la_tag          (la_tag),
        .la_known        (la_known),
        .la_restart      (la_restart)
    );

    arc_coef u_coef (
        .clk                (clk),
        .reset              (reset_coef),
        .scan_en            (scan_en),
        .fetch_request      (fetch_request),
        .fetch_range        (fetch_range),
        .fetch_valid        (fetch_valid),
        .fetch_data         (fetch_data),
        .coef_request       (coef_request),
        .coef_write         (coef_write),
        .coef_address       (coef_address),
        .coef_write_data    (coef_write_data),
        .coef_ack           (coef_ack),
        .coef_read_data     (coef_read_data),
        .coef_written       (coef_written),
        .coef_written_range (coef_written_range)
    );

    arc_eq #(
        .TAPS (TAPS)
    ) u_eq (
        .clk                (clk),
        .reset              (reset_eq),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .la_step            (la_step),
        .la_valid           (la_valid),
        .la_data            (la_data),
        .la_tag             (la_tag),
        .la_known           (la_known),
        .la_restart         (la_restart),
        .fetch_request      (fetch_request),
        .fetch_range        (fetch_range),
        .fetch_valid        (fetch_valid),
        .fetch_data         (fetch_data),
        .coef_written       (coef_written),
        .coef_written_range (coef_written_range),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_range          (out_range)
    );

    arc_msg #(
        .TAPS (TAPS)
    ) u_msg (
        .clk              (clk),
        .reset            (reset_msg),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .msg_in_valid     (msg_in_valid),
        .msg_in_data      (msg_in_data),
        .msg_in_ready     (msg_in_ready),
        .msg_out_valid    (msg_out_valid),
        .msg_out_data     (msg_out_data),
        .msg_out_ready    (msg_out_ready),
        .hist_enable      (hist_enable),
        .range_enable     (range_enable),
        .thr_high         (thr_high),
        .thr_low          (thr_low),
        .window_length    (window_length),
        .release_count    (release_count),
        .lookahead_depth  (lookahead_depth),
        .tag_delay        (tag_delay),
        .fall_timeout     (fall_timeout),
        .rise_timeout     (rise_timeout),
        .window_write     (window_write),
        .lookahead_write  (lookahead_write),
        .swap_request     (swap_request),
        .pop_write        (pop_write),
        .pop_count        (pop_count),
        .clear_late       (clear_late),
        .clear_timeout    (clear_timeout),
        .clear_overflow   (clear_overflow),
        .in_valid         (in_valid),
        .in_tag           (in_tag),
        .busy             (busy),
        .range_state      (range_state),
        .late_sticky      (late_sticky),
        .timeout_sticky   (timeout_sticky),
        .overflow_sticky  (overflow_sticky),
        .swap_busy        (swap_busy),
        .active_bank      (active_bank),
        .clear_busy       (clear_busy),
        .over_count_high  (over_count_high),
        .over_count_low   (over_count_low),
        .window_count     (window_count),
        .log_held         (log_held),
        .log_dropped      (log_dropped),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_ack        (table_ack),
        .table_read_data  (table_read_data),
        .coef_request     (coef_request),
        .coef_write       (coef_write),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_ack         (coef_ack),
        .coef_read_data   (coef_read_data),
        .hist_request     (hist_request),
        .hist_address     (hist_address),
        .hist_ack         (hist_ack),
        .hist_read_data   (hist_read_data),
        .log_request      (log_request),
        .log_address      (log_address),
        .log_ack          (log_ack),
        .log_read_data    (log_read_data)
    );

endmodule
