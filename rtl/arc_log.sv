module arc_log (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        log_valid,
    input  logic [63:0] log_entry,
    input  logic        pop_write,
    input  logic [8:0]  pop_count,
    input  logic        clear_overflow,
    input  logic        log_request,
    input  logic [7:0]  log_address,
    output logic        log_ack,
    output logic [63:0] log_read_data,
    output logic [8:0]  log_held,
    output logic [15:0] log_dropped,
    output logic        overflow_sticky
);

    logic        entry_valid;
    logic [63:0] entry;
    logic [8:0]  pop_amount;
    logic        full_after_pop;
    logic        admit;
    logic        drop;
    logic [7:0]  head;
    logic [7:0]  tail;

    logic        read_accept;
    logic        read_pending;
    logic        read_issue;
    logic        read_return;
    logic [7:0]  read_row;
    logic        read_hit;

    logic        ram_enable;
    logic        ram_clk;
    logic [7:0]  ram_address;
    logic [63:0] ram_read_data;

    // entry from the controller
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= log_valid;
        end
    end

    always_ff @(posedge clk) begin
        entry <= log_entry;
    end

    // pop first, then the new entry
    assign pop_amount = !pop_write ? 9'd0 : (pop_count < log_held) ? pop_count : log_held;
    assign full_after_pop = log_held[8] & (!pop_write | pop_count == 9'd0);
    assign admit = entry_valid & ~full_after_pop;
    assign drop = entry_valid & full_after_pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 8'd0;
            tail <= 8'd0;
            log_held <= 9'd0;
            log_dropped <= 16'd0;
            overflow_sticky <= 1'b0;
        end else begin
            head <= head + {7'd0, admit};
            tail <= tail + pop_amount[7:0];
            log_held <= log_held - pop_amount + {8'd0, admit};
            if (drop && log_dropped != 16'hffff) begin
                log_dropped <= log_dropped + 16'd1;
            end
            overflow_sticky <= (overflow_sticky & ~clear_overflow) | drop;
        end
    end

    // reads wait for a cycle without an entry write
    assign read_accept = log_request & ~read_pending & ~read_return & ~log_ack;
    assign read_issue = read_pending & ~entry_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_return <= 1'b0;
            log_ack <= 1'b0;
        end else begin
            if (read_accept) begin
                read_pending <= 1'b1;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            read_return <= read_issue;
            log_ack <= read_return;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            read_row <= tail + log_address;
            read_hit <= {1'b0, log_address} < log_held;
        end
        if (read_return) begin
            log_read_data <= read_hit ? ram_read_data : 64'd0;
        end
    end

    assign ram_enable = admit | read_issue;
    assign ram_address = entry_valid ? head : read_row;

    // the macro's clock runs only on the cycles that it is enabled
    arc_clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (ram_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    arc_ram_sp_256x64 u_ram (
        .clk        (ram_clk),
        .enable     (ram_enable),
        .write      (entry_valid),
        .address    (ram_address),
        .write_data (entry),
        .read_data  (ram_read_data)
    );

endmodule
