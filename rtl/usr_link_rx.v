// Decoder link receiver
module usr_link_rx (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_mode,
    input  wire         init_done,

    input  wire         dl_vld,
    input  wire [255:0] dl_data,
    input  wire         dl_sog,
    input  wire         dl_eocw,
    input  wire         dl_eog,
    // Bit 5 is set only for a count of 32, which bits 4:0 at zero encode
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]   dl_bytes,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         dl_pass,
    input  wire [5:0]   dl_chan,
    input  wire [13:0]  dl_sid,
    input  wire [9:0]   dl_flow,
    output reg          dl_credit,
    output reg          dl_ready,

    output wire         stg_we,
    output reg  [7:0]   stg_wr_ptr,
    output wire         stg_wr_eocw,
    output wire [255:0] stg_wr_data,
    input  wire         stg_free,

    input  wire [7:0]   rd_done,
    output wire         ent_vld,
    output wire         ent_eocw,
    output wire         ent_eog,
    output wire [5:0]   ent_bytes,
    output wire         ent_cw_pass,
    output wire [13:0]  ent_sid,
    output wire [9:0]   ent_flow,

    output reg          cw_evt_vld,
    output reg  [5:0]   cw_evt_chan,
    output reg          cw_evt_pass
);

    localparam ENTRIES    = 128;
    localparam INFO_WIDTH = 31;
    localparam BANKS      = 4;

    reg           link_vld;
    reg [255:0]   link_data;
    reg           link_sog;
    reg           link_eocw;
    reg           link_eog;
    reg [4:0]     link_bytes;
    reg           link_pass;
    reg [5:0]     link_chan;
    reg [13:0]    link_sid;
    reg [9:0]     link_flow;

    reg           ready_delayed;
    reg [7:0]     owed;
    reg [6:0]     cw_first;
    reg [5:0]     grant_chan;
    reg [127:0]   cw_pass;

    reg  [1:0]                      read_bank;

    wire                            take_credit;
    wire [INFO_WIDTH-1:0]           entry_info_in;
    wire [ENTRIES*INFO_WIDTH-1:0]   entry_info_flat;
    wire [BANKS-1:0]                head_vld;
    wire [BANKS*(INFO_WIDTH+1)-1:0] head_flat;
    wire [INFO_WIDTH:10]            head_out;

    // Register the pins
    always @(posedge clk) begin
        link_data <= dl_data;
        link_chan <= dl_chan;
        link_sid  <= dl_sid;
        link_flow <= dl_flow;
    end

    always @(posedge clk) begin
        if (rst) begin
            link_vld   <= 1'b0;
            link_sog   <= 1'b0;
            link_eocw  <= 1'b0;
            link_eog   <= 1'b0;
            link_bytes <= 5'd0;
            link_pass  <= 1'b0;
        end else begin
            link_vld   <= dl_vld;
            link_sog   <= dl_sog;
            link_eocw  <= dl_eocw;
            link_eog   <= dl_eog;
            link_bytes <= dl_bytes[4:0];
            link_pass  <= dl_pass;
        end
    end

    // Ready and its copy aligned with the pin registers
    always @(posedge clk) begin
        if (rst) begin
            dl_ready      <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            dl_ready      <= init_done;
            ready_delayed <= dl_ready;
        end
    end

    // Return credits
    // The counter is preset to the staging depth while dl_ready is low, so the
    // first credit leaves in the cycle after dl_ready rises.
    assign take_credit = dl_ready && (owed != 8'd0);

    always @(posedge clk) begin
        if (rst || !dl_ready) begin
            owed      <= 8'd128;
            dl_credit <= 1'b0;
        end else begin
            owed      <= owed - {7'd0, take_credit} + {7'd0, stg_free};
            dl_credit <= take_credit;
        end
    end

    // Write staging
    assign stg_we      = link_vld && ready_delayed;
    assign stg_wr_eocw = link_eocw;
    assign stg_wr_data = link_data;

    always @(posedge clk) begin
        if (rst) begin
            stg_wr_ptr <= 8'd0;
            cw_first   <= 7'd0;
        end else if (stg_we) begin
            stg_wr_ptr <= stg_wr_ptr + 8'd1;
            if (link_eocw)
                cw_first <= stg_wr_ptr[6:0] + 7'd1;
        end
    end

    // Keep the pass of each codeword at its first entry
    always @(posedge clk) begin
        if (stg_we && link_eocw)
            cw_pass[cw_first] <= link_pass;
    end

    // Store side band and MAP fields per entry
    // Grant starts are not stored, because the reader knows them from the
    // grant end before. The MAP fields are written on every beat and read
    // only at a grant start.
    assign entry_info_in = {link_eocw, link_eog, link_bytes, link_sid, link_flow};

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire                  entry_clk;
            reg [INFO_WIDTH-1:0]  info;

            usr_clock_gate u_gate (
                .clk         (clk),
                .enable      (stg_we && (stg_wr_ptr[6:0] == i)),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                info <= entry_info_in;
            end

            assign entry_info_flat[i*INFO_WIDTH +: INFO_WIDTH] = info;
        end
    endgenerate

    // Prefetch the next entry of each bank
    // Entries rotate over four banks with a head register each, so that a
    // 32-to-1 read fills a head in its own cycle and the reader sees flops.
    // A head is loaded only once its codeword is released, when the pass
    // bit is final.
    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            wire                  head_clk;
            reg  [5:0]            row;
            reg                   valid;
            reg  [INFO_WIDTH:0]   head;
            reg  [INFO_WIDTH:0]   read_data;
            wire [7:0]            ahead    = rd_done - {row, b[1:0]} - 8'd1;
            wire                  released = (ahead < 8'd128);
            wire                  taken    = stg_free && (read_bank == b[1:0]);

            integer r;
            always @(*) begin
                read_data = {(INFO_WIDTH+1){1'b0}};
                for (r = 0; r < ENTRIES / BANKS; r = r + 1) begin
                    if (row[4:0] == r[4:0])
                        read_data = read_data | {cw_pass[BANKS*r+b], entry_info_flat[(BANKS*r+b)*INFO_WIDTH +: INFO_WIDTH]};
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    row   <= 6'd0;
                    valid <= 1'b0;
                end else if (taken) begin
                    row   <= row + 6'd1;
                    valid <= 1'b0;
                end else if (!valid) begin
                    valid <= released;
                end
            end

            usr_clock_gate u_gate (
                .clk         (clk),
                .enable      (!valid),
                .test_enable (scan_mode),
                .gated_clk   (head_clk)
            );

            always @(posedge head_clk) begin
                head <= read_data;
            end

            assign head_vld[b]                                 = valid;
            assign head_flat[b*(INFO_WIDTH+1) +: INFO_WIDTH+1] = head;
        end
    endgenerate

    // Present the head of the reader's bank
    always @(posedge clk) begin
        if (rst)
            read_bank <= 2'd0;
        else if (stg_free)
            read_bank <= read_bank + 2'd1;
    end

    // Copy the bank pointer for the valid flag and the flow of the head
    // The reader forms the grant from the valid flag and the context store
    // compares the flow in every slice column, so these two take their select
    // from a register of their own. The copy is one-hot, and the keep
    // attribute stops synthesis from merging it with the read pointer.
    reg [BANKS-1:0] grant_bank;

    (* keep *)
    always @(posedge clk) begin
        if (rst)
            grant_bank <= {{(BANKS-1){1'b0}}, 1'b1};
        else if (stg_free)
            grant_bank <= {grant_bank[BANKS-2:0], grant_bank[BANKS-1]};
    end

    // Select the grant's flow in two kept halves
    // Synthesis otherwise builds the select as a chain through the four
    // heads, ahead of the flow compares of every context group.
    (* keep *) wire [9:0] flow_low;
    (* keep *) wire [9:0] flow_high;

    assign flow_low  = (head_flat[0 +: 10] & {10{grant_bank[0]}}) | (head_flat[INFO_WIDTH+1 +: 10] & {10{grant_bank[1]}});
    assign flow_high = (head_flat[2*(INFO_WIDTH+1) +: 10] & {10{grant_bank[2]}}) | (head_flat[3*(INFO_WIDTH+1) +: 10] & {10{grant_bank[3]}});

    assign head_out    = head_flat[read_bank*(INFO_WIDTH+1) + 10 +: INFO_WIDTH-9];
    assign ent_vld     = |(head_vld & grant_bank);
    assign ent_cw_pass = head_out[31];
    assign ent_eocw    = head_out[30];
    assign ent_eog     = head_out[29];
    assign ent_bytes   = {(head_out[28:24] == 5'd0), head_out[28:24]};
    assign ent_sid     = head_out[23:10];
    assign ent_flow    = flow_low | flow_high;

    // Count codewords
    always @(posedge clk) begin
        if (rst)
            grant_chan <= 6'd0;
        else if (stg_we && link_sog)
            grant_chan <= link_chan;
    end

    always @(posedge clk) begin
        if (rst) begin
            cw_evt_vld  <= 1'b0;
            cw_evt_chan <= 6'd0;
            cw_evt_pass <= 1'b0;
        end else begin
            cw_evt_vld  <= stg_we && link_eocw;
            cw_evt_chan <= link_sog ? link_chan : grant_chan;
            cw_evt_pass <= link_pass;
        end
    end

endmodule
