module arc_range (
    input  logic        clk,
    input  logic        reset,
    input  logic        det_valid,
    input  logic        det_high,
    input  logic        det_first,
    input  logic        window_end,
    input  logic        window_quiet,
    input  logic        range_enable,
    input  logic [7:0]  release_count,
    input  logic [9:0]  tag_delay,
    input  logic [7:0]  fall_timeout,
    input  logic [15:0] rise_timeout,
    input  logic [11:0] lookahead_depth,
    input  logic        settled,
    input  logic        clear_late,
    input  logic        clear_timeout,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [5:0]  table_address,
    input  logic [9:0]  table_write_data,
    output logic        table_ack,
    output logic [9:0]  table_read_data,
    output logic        cmd_valid,
    output logic [15:0] cmd_data,
    output logic [5:0]  tag_now,
    output logic        tag_known_now,
    output logic        tag_epoch_now,
    output logic        busy,
    output logic [5:0]  range_state,
    output logic        late_sticky,
    output logic        timeout_sticky,
    output logic        log_valid,
    output logic [63:0] log_entry
);

    typedef enum logic [1:0] {
        DONE,
        ISSUED,
        WAIT_FALL,
        WAIT_RISE
    } phase_t;

    logic        overload;
    logic        first_word;
    logic        window_done;
    logic        window_was_quiet;

    logic        ending;
    logic        idle;
    logic        window_counted;
    logic        attack;
    logic        quiet_full;
    logic        release_step;
    logic        change;
    logic [7:0]  quiet_count;
    logic        first_seen;
    logic        change_pending;
    logic        change_attack;
    logic [5:0]  old_range;

    logic [9:0]  range_table [64];
    logic        table_accept;

    phase_t      phase;
    logic        settled_sampled;
    logic [11:0] elapsed;
    logic [11:0] elapsed_next;
    logic [15:0] rise_count;
    logic        low_seen;
    logic        high_seen;
    logic        finish;
    logic        finish_timeout;
    logic [11:0] settle_time;
    logic [11:0] late_limit;
    logic        late_now;
    logic [27:0] cycle_count;
    logic [27:0] timestamp;
    logic [9:0]  change_delay;
    logic        change_late;
    logic        change_timeout;
    logic [9:0]  switch_count;

    // overload event and window end, after the run across the field
    always_ff @(posedge clk) begin
        if (reset) begin
            overload <= 1'b0;
            first_word <= 1'b0;
            window_done <= 1'b0;
        end else begin
            overload <= det_valid & det_high;
            first_word <= det_valid & det_first;
            window_done <= window_end;
        end
    end

    always_ff @(posedge clk) begin
        window_was_quiet <= window_quiet;
    end

    // next range state
    assign ending = busy & (phase == DONE) & (first_seen | first_word);
    assign idle = ~busy | ending;
    assign attack = idle & range_enable & overload & (range_state != 6'd63);

    // a window that ends as the first new word arrives holds only old-range words
    assign window_counted = window_done & (~busy | (ending & first_seen));

    // a count already past a lowered RELEASE completes at the next quiet window
    assign quiet_full = window_counted & window_was_quiet & (quiet_count >= release_count);
    assign release_step = idle & range_enable & quiet_full & (range_state != 6'd0) & ~attack;
    assign change = attack | release_step;

    // after reset the controller commands range 0 at once
    always_ff @(posedge clk) begin
        if (reset) begin
            range_state <= 6'd0;
            busy <= 1'b1;
            change_pending <= 1'b1;
            change_attack <= 1'b0;
            old_range <= 6'd0;
            first_seen <= 1'b0;
            quiet_count <= 8'd0;
        end else begin
            change_pending <= change;
            if (change) begin
                range_state <= attack ? range_state + 6'd1 : range_state - 6'd1;
                busy <= 1'b1;
                change_attack <= attack;
                old_range <= range_state;
                first_seen <= 1'b0;
                quiet_count <= 8'd0;
            end else begin
                if (ending) begin
                    busy <= 1'b0;
                end
                if (first_word) begin
                    first_seen <= 1'b1;
                end
                if (window_counted) begin
                    if (window_was_quiet && !quiet_full) begin
                        quiet_count <= quiet_count + 8'd1;
                    end else begin
                        quiet_count <= 8'd0;
                    end
                end
            end
        end
    end

    // command word from the range table
    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= change_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (change_pending) begin
            cmd_data <= {range_state, range_table[range_state]};
        end
    end

    // range table
    assign table_accept = table_request & ~table_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            table_ack <= 1'b0;
        end else begin
            table_ack <= table_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (table_accept) begin
            table_read_data <= range_table[table_address];
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 64; entry++) begin
            if (reset) begin
                range_table[entry] <= {entry[5:1], 4'd0, entry[0]};
            end else if (table_accept && table_write && table_address == entry[5:0]) begin
                range_table[entry] <= table_write_data;
            end
        end
    end

    // cycle counter for timestamps
    always_ff @(posedge clk) begin
        if (reset) begin
            cycle_count <= 28'd0;
        end else begin
            cycle_count <= cycle_count + 28'd1;
        end
    end

    // settled handshake; the phy drives settled late in the cycle, so it is only used registered
    always_ff @(posedge clk) begin
        settled_sampled <= settled;
    end

    assign elapsed_next = (elapsed == 12'hfff) ? elapsed : elapsed + 12'd1;
    assign low_seen = (phase == WAIT_FALL) & (elapsed != 12'd0) & ~settled_sampled;
    assign high_seen = (phase == WAIT_RISE) & settled_sampled & (rise_count <= rise_timeout);

    always_comb begin
        finish_timeout = 1'b0;
        if (phase == WAIT_FALL && !low_seen) begin
            finish_timeout = elapsed >= {4'd0, fall_timeout};
        end
        if (phase == WAIT_RISE && !high_seen) begin
            finish_timeout = rise_count >= rise_timeout;
        end
    end

    assign finish = high_seen | finish_timeout;
    assign settle_time = finish_timeout ? 12'hfff : elapsed;
    assign late_limit = lookahead_depth - 12'd6;
    assign late_now = change_attack & ((settle_time > late_limit) | ({2'd0, change_delay} > late_limit));

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= ISSUED;
            log_valid <= 1'b0;
        end else begin
            log_valid <= finish;
            if (change) begin
                phase <= ISSUED;
            end else if (cmd_valid) begin
                phase <= WAIT_FALL;
            end else if (low_seen) begin
                phase <= WAIT_RISE;
            end else if (finish) begin
                phase <= DONE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            elapsed <= 12'd0;
            timestamp <= cycle_count;
            change_delay <= tag_delay;
        end else if (finish) begin
            elapsed <= settle_time;
            change_late <= late_now;
            change_timeout <= finish_timeout;
        end else if (phase == WAIT_FALL || phase == WAIT_RISE) begin
            elapsed <= elapsed_next;
        end
        if (low_seen) begin
            rise_count <= 16'd1;
        end else if (phase == WAIT_RISE) begin
            rise_count <= rise_count + 16'd1;
        end
    end

    // sticky status
    always_ff @(posedge clk) begin
        if (reset) begin
            late_sticky <= 1'b0;
            timeout_sticky <= 1'b0;
        end else begin
            late_sticky <= (late_sticky & ~clear_late) | (finish & late_now);
            timeout_sticky <= (timeout_sticky & ~clear_timeout) | finish_timeout;
        end
    end

    assign log_entry = {timestamp, range_state, old_range, elapsed, change_delay, change_late, change_timeout};

    // tag switch, tag_delay cycles after the latch edge
    always_ff @(posedge clk) begin
        if (reset) begin
            tag_now <= 6'd0;
            tag_known_now <= 1'b0;
            tag_epoch_now <= 1'b0;
            switch_count <= 10'd0;
        end else if (cmd_valid) begin
            switch_count <= tag_delay;
            if (tag_delay == 10'd0) begin
                tag_now <= range_state;
                tag_known_now <= 1'b1;
                tag_epoch_now <= ~tag_epoch_now;
            end
        end else if (switch_count != 10'd0) begin
            switch_count <= switch_count - 10'd1;
            if (switch_count == 10'd1) begin
                tag_now <= range_state;
                tag_known_now <= 1'b1;
                tag_epoch_now <= ~tag_epoch_now;
            end
        end
    end

endmodule
