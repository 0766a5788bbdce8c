module arc_hist (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [51:0] in_data,
    input  logic        hist_enable,
    input  logic        swap_request,
    input  logic        hist_request,
    input  logic [7:0]  hist_address,
    output logic        hist_ack,
    output logic [63:0] hist_read_data,
    output logic        swap_busy,
    output logic        active_bank,
    output logic        clear_busy
);

    typedef enum logic [1:0] {
        RESET_CLEAR,
        IDLE,
        SWAP_CLEAR,
        DRAIN
    } state_t;

    state_t      state;
    logic [5:0]  clear_address;
    logic [1:0]  clear_enable;
    logic        count_valid;

    logic        read_accept;
    logic        read_issue;
    logic [7:0]  read_address;
    logic        read_return;
    logic [1:0]  read_lane;

    logic [3:0]  bank0_read_enable;
    logic [5:0]  bank0_read_address [4];
    logic [63:0] bank0_read_data [4];
    logic [3:0]  bank0_write_enable;
    logic [5:0]  bank0_write_address [4];
    logic [63:0] bank0_write_data [4];
    logic [3:0]  bank1_read_enable;
    logic [5:0]  bank1_read_address [4];
    logic [63:0] bank1_read_data [4];
    logic [3:0]  bank1_write_enable;
    logic [5:0]  bank1_write_address [4];
    logic [63:0] bank1_write_data [4];
    logic [3:0]  bank0_read_clk;
    logic [3:0]  bank0_write_clk;
    logic [3:0]  bank1_read_clk;
    logic [3:0]  bank1_write_clk;

    assign count_valid = in_valid & hist_enable;
    assign clear_busy = state == RESET_CLEAR;
    assign swap_busy = state == SWAP_CLEAR || state == DRAIN;

    // clear both banks after reset, the frozen bank before an exchange
    always_comb begin
        clear_enable = 2'b00;
        if (state == RESET_CLEAR) begin
            clear_enable = 2'b11;
        end else if (state == SWAP_CLEAR) begin
            clear_enable[0] = active_bank;
            clear_enable[1] = ~active_bank;
        end
    end

    // the last update of the old bank lands four edges after the exchange, so readout waits three cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= RESET_CLEAR;
            clear_address <= 6'd0;
            active_bank <= 1'b0;
        end else begin
            case (state)
                RESET_CLEAR: begin
                    clear_address <= clear_address + 6'd1;
                    if (clear_address == 6'd63) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (swap_request) begin
                        state <= SWAP_CLEAR;
                    end
                end
                SWAP_CLEAR: begin
                    clear_address <= clear_address + 6'd1;
                    if (clear_address == 6'd63) begin
                        state <= DRAIN;
                        active_bank <= ~active_bank;
                    end
                end
                DRAIN: begin
                    clear_address <= clear_address + 6'd1;
                    if (clear_address == 6'd2) begin
                        state <= IDLE;
                        clear_address <= 6'd0;
                    end
                end
            endcase
        end
    end

    // readout of the frozen bank
    assign read_accept = hist_request & (state == IDLE) & ~read_issue & ~read_return & ~hist_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_issue <= 1'b0;
            read_return <= 1'b0;
            hist_ack <= 1'b0;
        end else begin
            read_issue <= read_accept;
            read_return <= read_issue;
            hist_ack <= read_return;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            read_address <= hist_address;
        end
        read_lane <= read_address[7:6];
        if (active_bank) begin
            hist_read_data <= bank0_read_data[read_lane];
        end else begin
            hist_read_data <= bank1_read_data[read_lane];
        end
    end

    // lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        arc_hist_lane u_lane (
            .clk                 (clk),
            .reset               (reset),
            .scan_en             (scan_en),
            .count_valid         (count_valid),
            .sample              (in_data[13*lane+12:13*lane]),
            .count_bank          (active_bank),
            .clear_enable        (clear_enable),
            .clear_address       (clear_address),
            .readout_enable      (read_issue && read_address[7:6] == lane),
            .readout_bank        (~active_bank),
            .readout_address     (read_address[5:0]),
            .bank0_read_enable   (bank0_read_enable[lane]),
            .bank0_read_address  (bank0_read_address[lane]),
            .bank0_read_data     (bank0_read_data[lane]),
            .bank0_write_enable  (bank0_write_enable[lane]),
            .bank0_write_address (bank0_write_address[lane]),
            .bank0_write_data    (bank0_write_data[lane]),
            .bank1_read_enable   (bank1_read_enable[lane]),
            .bank1_read_address  (bank1_read_address[lane]),
            .bank1_read_data     (bank1_read_data[lane]),
            .bank1_write_enable  (bank1_write_enable[lane]),
            .bank1_write_address (bank1_write_address[lane]),
            .bank1_write_data    (bank1_write_data[lane])
        );

        // each register file port has a clock gate of its own, open exactly when that port is accessed
        arc_clock_gate u_bank0_read_gate (
            .clk         (clk),
            .enable      (bank0_read_enable[lane]),
            .test_enable (scan_en),
            .gated_clk   (bank0_read_clk[lane])
        );

        arc_clock_gate u_bank0_write_gate (
            .clk         (clk),
            .enable      (bank0_write_enable[lane]),
            .test_enable (scan_en),
            .gated_clk   (bank0_write_clk[lane])
        );

        arc_clock_gate u_bank1_read_gate (
            .clk         (clk),
            .enable      (bank1_read_enable[lane]),
            .test_enable (scan_en),
            .gated_clk   (bank1_read_clk[lane])
        );

        arc_clock_gate u_bank1_write_gate (
            .clk         (clk),
            .enable      (bank1_write_enable[lane]),
            .test_enable (scan_en),
            .gated_clk   (bank1_write_clk[lane])
        );

        arc_ram_tp_64x64 u_bank0 (
            .read_clk      (bank0_read_clk[lane]),
            .write_clk     (bank0_write_clk[lane]),
            .read_enable   (bank0_read_enable[lane]),
            .read_address  (bank0_read_address[lane]),
            .read_data     (bank0_read_data[lane]),
            .write_enable  (bank0_write_enable[lane]),
            .write_address (bank0_write_address[lane]),
            .write_data    (bank0_write_data[lane])
        );

        arc_ram_tp_64x64 u_bank1 (
            .read_clk      (bank1_read_clk[lane]),
            .write_clk     (bank1_write_clk[lane]),
            .read_enable   (bank1_read_enable[lane]),
            .read_address  (bank1_read_address[lane]),
            .read_data     (bank1_read_data[lane]),
            .write_enable  (bank1_write_enable[lane]),
            .write_address (bank1_write_address[lane]),
            .write_data    (bank1_write_data[lane])
        );
    end

endmodule
