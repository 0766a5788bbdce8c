module arc_coef (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         fetch_request,
    input  logic [5:0]   fetch_range,
    output logic         fetch_valid,
    output logic [255:0] fetch_data,
    input  logic         coef_request,
    input  logic         coef_write,
    input  logic [7:0]   coef_address,
    input  logic [63:0]  coef_write_data,
    output logic         coef_ack,
    output logic [63:0]  coef_read_data,
    output logic         coef_written,
    output logic [5:0]   coef_written_range
);

    logic         busy;
    logic         accept;
    logic         op_write;
    logic [7:0]   op_address;
    logic [63:0]  op_data;
    logic [63:0]  staging [3];
    logic         pending_access;
    logic         pending_refresh;
    logic         issue_access;
    logic         issue_refresh;
    logic         fetch_read;
    logic         access_read;
    logic         access_read_done;
    logic         refresh_read;
    logic         ram_enable;
    logic         ram_clk;
    logic         ram_write;
    logic [5:0]   ram_address;
    logic [255:0] ram_write_data;
    logic [255:0] ram_read_data;
    logic         data_clk;

    // one message access at a time
    assign accept = coef_request & ~busy;

    // fetches take the macro first, so a message access or a refresh waits for a cycle without one
    assign issue_access = pending_access & ~fetch_request;
    assign issue_refresh = pending_refresh & ~fetch_request;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            pending_access <= 1'b0;
            pending_refresh <= 1'b0;
            fetch_read <= 1'b0;
            fetch_valid <= 1'b0;
            access_read <= 1'b0;
            access_read_done <= 1'b0;
            refresh_read <= 1'b0;
            coef_written <= 1'b0;
            coef_ack <= 1'b0;
        end else begin
            if (accept) begin
                busy <= 1'b1;
            end else if (coef_ack) begin
                busy <= 1'b0;
            end
            if (accept) begin
                pending_access <= ~coef_write | (coef_address[1:0] == 2'd3);
            end else if (issue_access) begin
                pending_access <= 1'b0;
            end
            if (issue_access) begin
                pending_refresh <= op_write;
            end else if (issue_refresh) begin
                pending_refresh <= 1'b0;
            end
            fetch_read <= fetch_request;
            fetch_valid <= fetch_read;
            access_read <= issue_access & ~op_write;
            access_read_done <= access_read;
            refresh_read <= issue_refresh;
            coef_written <= refresh_read;
            coef_ack <= (accept & coef_write & (coef_address[1:0] != 2'd3)) | access_read_done | refresh_read;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            op_write <= coef_write;
            op_address <= coef_address;
            op_data <= coef_write_data;
        end
    end

    // staging of words 0 to 2
    always_ff @(posedge clk) begin
        for (int word = 0; word < 3; word++) begin
            if (reset) begin
                staging[word] <= '0;
            end else if (accept && coef_write && coef_address[1:0] == 2'(word)) begin
                staging[word] <= coef_write_data;
            end
        end
    end

    // macro port
    always_comb begin
        ram_enable = fetch_request | pending_access | pending_refresh;
        ram_write = issue_access & op_write;
        ram_address = fetch_request ? fetch_range : op_address[7:2];
        ram_write_data = {op_data, staging[2], staging[1], staging[0]};
    end

    // the macro's clock runs only on the cycles that it is enabled
    arc_clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (ram_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    arc_ram_sp_64x256 u_ram (
        .clk        (ram_clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // read register, shared by fetches, refreshes and message reads
    arc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fetch_read | access_read | refresh_read | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        fetch_data <= ram_read_data;
    end

    always_ff @(posedge clk) begin
        if (access_read_done) begin
            coef_read_data <= fetch_data[64*op_address[1:0] +: 64];
        end
    end

    assign coef_written_range = op_address[7:2];

endmodule
