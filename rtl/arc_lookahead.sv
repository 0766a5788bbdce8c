module arc_lookahead (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [51:0] in_data,
    input  logic [5:0]  in_tag,
    input  logic        in_known,
    input  logic [11:0] lookahead_depth,
    input  logic        lookahead_write,
    output logic        la_step,
    output logic        la_valid,
    output logic [51:0] la_data,
    output logic [5:0]  la_tag,
    output logic        la_known,
    output logic        la_restart
);

    // entry 2k is held in the low macro of pair k mod 4 at row k div 4, and entry 2k + 1 in the high macro
    logic [58:0]  entry;
    logic [10:0]  write_index;
    logic [10:0]  read_index;
    logic [11:0]  depth;
    logic [11:0]  depth_now;
    logic [11:0]  fill;
    logic         restart_pending;
    logic         restart_now;
    logic         eligible;
    logic         write_now;
    logic         write_late;
    logic         read_issue;
    logic [9:0]   late_slot;

    // pairs and their port registers
    logic [3:0]   ram_enable;
    logic [3:0]   ram_clk;
    logic         ram_write;
    logic [7:0]   ram_address;
    logic [58:0]  low_entry;
    logic [117:0] ram_write_data;
    logic [63:0]  read_low [4];
    logic [63:0]  read_high [4];
    logic         low_clk;
    logic         write_clk;
    logic         out_clk;

    // read side pipeline
    logic         step1;
    logic         step2;
    logic         from_ram1;
    logic         from_ram2;
    logic         eligible1;
    logic         eligible2;
    logic         restart1;
    logic         restart2;
    logic [1:0]   read_pair1;
    logic [1:0]   read_pair2;
    logic [58:0]  kept_entry;
    logic [58:0]  out_entry;

    assign entry = {in_known, in_tag, in_data};

    // a write of D takes effect at the next accepted word, also one in the cycle of the write pulse
    always_comb begin
        restart_now = restart_pending | lookahead_write;
        depth_now = restart_now ? lookahead_depth : depth;
        read_index = write_index - depth_now[10:0];
        eligible = ~restart_now & (fill == depth);
    end

    // writes and reads alternate: with D even they fall on different words, with D odd the write waits one cycle
    always_comb begin
        write_now = in_valid & write_index[0] & ~depth_now[0];
        read_issue = in_valid & ~read_index[0] & ~write_late;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_index <= '0;
            fill <= '0;
            restart_pending <= 1'b1;
            write_late <= 1'b0;
        end else begin
            if (in_valid) begin
                write_index <= write_index + 11'd1;
                depth <= depth_now;
                restart_pending <= 1'b0;
                if (restart_now) begin
                    fill <= 12'd1;
                end else if (fill != depth) begin
                    fill <= fill + 12'd1;
                end
            end else if (lookahead_write) begin
                restart_pending <= 1'b1;
            end
            write_late <= in_valid & write_index[0] & depth_now[0];
        end
    end

    always_ff @(posedge clk) begin
        late_slot <= write_index[10:1];
    end

    // macro port registers
    always_ff @(posedge clk) begin
        if (reset) begin
            ram_enable <= '0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= '0;
            ram_write <= 1'b0;
            if (write_late) begin
                ram_enable[late_slot[1:0]] <= 1'b1;
                ram_write <= 1'b1;
            end else if (write_now) begin
                ram_enable[write_index[2:1]] <= 1'b1;
                ram_write <= 1'b1;
            end else if (read_issue) begin
                ram_enable[read_index[2:1]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_late) begin
            ram_address <= late_slot[9:2];
        end else if (write_now) begin
            ram_address <= write_index[10:3];
        end else if (read_issue) begin
            ram_address <= read_index[10:3];
        end
    end

    // entry pairs
    arc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      ((in_valid & ~write_index[0]) | reset),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_entry <= entry;
    end

    arc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((in_valid & write_index[0]) | reset),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        ram_write_data <= {entry, low_entry};
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        // one clock gate for both macros of a pair, open exactly when the pair is enabled
        arc_clock_gate u_ram_gate (
            .clk         (clk),
            .enable      (ram_enable[pair]),
            .test_enable (scan_en),
            .gated_clk   (ram_clk[pair])
        );

        arc_ram_sp_256x64 u_low (
            .clk        (ram_clk[pair]),
            .enable     (ram_enable[pair]),
            .write      (ram_write),
            .address    (ram_address),
            .write_data ({5'd0, ram_write_data[58:0]}),
            .read_data  (read_low[pair])
        );

        arc_ram_sp_256x64 u_high (
            .clk        (ram_clk[pair]),
            .enable     (ram_enable[pair]),
            .write      (ram_write),
            .address    (ram_address),
            .write_data ({5'd0, ram_write_data[117:59]}),
            .read_data  (read_high[pair])
        );
    end

    // read side: an even entry comes from its pair, and the odd one beside it is kept for the next step
    always_ff @(posedge clk) begin
        if (reset) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
            la_step <= 1'b0;
            la_valid <= 1'b0;
            la_restart <= 1'b0;
        end else begin
            step1 <= in_valid;
            step2 <= step1;
            la_step <= step2;
            la_valid <= step2 & eligible2;
            la_restart <= step2 & restart2;
        end
    end

    always_ff @(posedge clk) begin
        from_ram1 <= ~read_index[0];
        eligible1 <= eligible;
        restart1 <= restart_now;
        read_pair1 <= read_index[2:1];
        from_ram2 <= from_ram1;
        eligible2 <= eligible1;
        restart2 <= restart1;
        read_pair2 <= read_pair1;
    end

    arc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (step2 | reset),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (from_ram2) begin
            out_entry <= read_low[read_pair2][58:0];
            kept_entry <= read_high[read_pair2][58:0];
        end else begin
            out_entry <= kept_entry;
        end
    end

    assign la_data = out_entry[51:0];
    assign la_tag = out_entry[57:52];
    assign la_known = out_entry[58];

endmodule
