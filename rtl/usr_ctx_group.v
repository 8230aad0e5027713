// Context slice group
module usr_ctx_group #(
    parameter WIDTH  = 104,
    parameter QUEUE  = 10,
    parameter FLIGHT = 10,
    parameter FIFO   = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         init_busy,
    input  wire [7:0]   init_row,

    input  wire         grant_open,
    input  wire         grant_credit,
    input  wire [9:0]   ent_flow,
    input  wire [9:0]   setup_flow,
    input  wire [2:0]   setup_select,
    output wire         hold_request,

    output wire         cf_vld,
    output wire [127:0] cf_data,
    output wire         cf_skip,
    input  wire         cf_pop,

    input  wire [9:0]   wq_flow,
    output wire         wq_hit,
    output wire [127:0] wq_data,

    input  wire         wb_vld,
    input  wire [9:0]   wb_flow,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] wb_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    function integer bits;
        input integer value;
        integer v;
        begin
            bits = 1;
            for (v = value; v > 1; v = v / 2)
                bits = bits + 1;
        end
    endfunction

    localparam integer QW = bits(QUEUE);
    localparam integer PARTS = (QUEUE + 3) / 4;
    localparam integer FW = bits(FLIGHT - 1);
    localparam integer FC = bits(FLIGHT);
    localparam integer CW = bits(FIFO - 1);
    localparam integer CC = bits(FIFO);

    localparam integer  FLIGHT_END  = FLIGHT - 1;
    localparam integer  FIFO_END    = FIFO - 1;
    localparam [FW-1:0] FLIGHT_LAST = FLIGHT_END[FW-1:0];
    localparam [CW-1:0] FIFO_LAST   = FIFO_END[CW-1:0];
    localparam [FC-1:0] FLIGHT_SIZE = FLIGHT[FC-1:0];
    localparam [QW-1:0] QUEUE_SIZE  = QUEUE[QW-1:0];
    localparam [CC-1:0] FIFO_SIZE   = FIFO[CC-1:0];

    genvar b;
    genvar t;
    genvar k;

    // Form the grant and its flow
    // The grant's flow is selected three times, for the in-flight compares, the
    // queue compares and the rest, each by its own copy of the set-up request,
    // so that each select drives a small part of the group.
    wire       rd_grant      = grant_credit & grant_open;
    wire [9:0] flight_lookup = setup_select[0] ? setup_flow : ent_flow;
    wire [9:0] queue_lookup  = setup_select[1] ? setup_flow : ent_flow;
    wire [9:0] rd_flow       = setup_select[2] ? setup_flow : ent_flow;

    // In-flight list
    // A grant stays here from its read to its write-back. Its succ bit is set once a later grant
    // of the same flow is read, so the queue entry of that flow must stay blocked after it.
    reg [FLIGHT-1:0] flight_vld;
    reg [FLIGHT-1:0] flight_succ;
    reg [FC-1:0]     flight_next;
    reg [9:0]        flight_flow [0:FLIGHT-1];
    reg [FW-1:0]     flight_head;
    reg [FW-1:0]     flight_tail;
    reg [FC-1:0]     flight_count;
    reg [CC-1:0]     pending_count;
    reg [CC-1:0]     pending_next;

    // Write-back queue
    reg [QUEUE-1:0]   queue_vld;
    reg [QUEUE-1:0]   queue_blocked;
    reg [9:0]         queue_flow [0:QUEUE-1];
    reg [WIDTH-1:0]   queue_data [0:QUEUE-1];
    reg [QW-1:0]      reserve_count;

    // Read pipeline
    reg              read_vld;
    reg              read_skip;
    reg  [9:0]       read_flow;
    reg              data_vld;
    reg              data_skip;
    reg  [1:0]       data_bank;
    reg              push_vld;
    reg              push_skip;
    reg  [1:0]       push_bank;

    // Macro inputs
    reg  [WIDTH-1:0] ram_wdata_south;
    reg  [WIDTH-1:0] ram_wdata_north;
    wire [127:0]     ram_rdata [0:3];

    // Match the grant, the write-back and the lookup
    reg [FLIGHT-1:0] grant_in_flight;
    reg [QUEUE-1:0]  grant_queued;
    reg [QUEUE-1:0]  wb_match;
    reg [QUEUE-1:0]  lookup_match;

    always @* begin : match
        integer i;
        integer j;
        for (i = 0; i < FLIGHT; i = i + 1)
            grant_in_flight[i] = flight_vld[i] & (flight_flow[i] == flight_lookup);
        for (j = 0; j < QUEUE; j = j + 1) begin
            grant_queued[j] = queue_vld[j] & (queue_flow[j] == queue_lookup);
            wb_match[j]     = queue_vld[j] & (queue_flow[j] == wb_flow);
            lookup_match[j] = queue_vld[j] & (queue_flow[j] == wq_flow);
        end
    end

    // Pick the drains
    // Each tier has its own write bus, so up to two entries drain per cycle, to any banks that
    // the read of this cycle leaves free.
    wire             read_go = read_vld & ~read_skip;
    wire [2*QUEUE-1:0] tier_select;
    wire [2*WIDTH-1:0] tier_data;
    wire [19:0]        tier_flow;
    wire [1:0]         tier_drain;

    generate
        for (t = 0; t < 2; t = t + 1) begin : tier
            localparam TIER = t;

            reg [QUEUE-1:0] candidate;
            reg [QUEUE-1:0] select;
            reg [WIDTH-1:0] data;
            reg [9:0]       flow;

            always @* begin : pick
                integer j;
                reg     lower;
                for (j = 0; j < QUEUE; j = j + 1)
                    candidate[j] = queue_vld[j] & ~queue_blocked[j] & (queue_flow[j][1] == TIER) &
                                   ~(read_go & (queue_flow[j][1:0] == read_flow[1:0]));
                lower = 1'b0;
                for (j = 0; j < QUEUE; j = j + 1) begin
                    select[j] = candidate[j] & ~lower;
                    lower     = lower | candidate[j];
                end
            end

            // Join the selected entry in groups of four, then join the groups
            // The keep attribute holds the groups, because synthesis otherwise
            // builds the multiplexer as a chain through all entries.
            wire [PARTS*(WIDTH+10)-1:0] part;

            for (k = 0; k < PARTS; k = k + 1) begin : part_mux
                (* keep *)
                reg [WIDTH+9:0] value;

                always @* begin : join_four
                    integer j;
                    value = {(WIDTH+10){1'b0}};
                    for (j = 4*k; j < 4*k + 4 && j < QUEUE; j = j + 1)
                        value = value | ({(WIDTH+10){select[j]}} & {queue_flow[j], queue_data[j]});
                end

                assign part[k*(WIDTH+10) +: WIDTH+10] = value;
            end

            always @* begin : mux
                integer j;
                {flow, data} = {(WIDTH+10){1'b0}};
                for (j = 0; j < PARTS; j = j + 1)
                    {flow, data} = {flow, data} | part[j*(WIDTH+10) +: WIDTH+10];
            end

            assign tier_select[t*QUEUE +: QUEUE] = select;
            assign tier_data[t*WIDTH +: WIDTH]   = data;
            assign tier_flow[t*10 +: 10]         = flow;
            assign tier_drain[t]                 = |candidate;
        end
    endgenerate

    wire [QUEUE-1:0] drain_select = tier_select[QUEUE-1:0] | tier_select[2*QUEUE-1:QUEUE];
    wire [1:0]       drain_count  = {1'b0, tier_drain[0]} + {1'b0, tier_drain[1]};

    // Decide the skip
    // An entry that drains in the grant's own cycle is written to its bank before the read, so
    // it does not count as queued. The hits and their groups of four are kept, because synthesis
    // otherwise joins the compares of all entries as a chain.
    localparam integer HITS      = FLIGHT + QUEUE;
    localparam integer HIT_PARTS = (HITS + 3) / 4;

    (* keep *)
    wire [HITS-1:0]      skip_hit = {grant_queued & ~drain_select, grant_in_flight};
    wire [HIT_PARTS-1:0] skip_part;

    generate
        for (k = 0; k < HIT_PARTS; k = k + 1) begin : skip_join
            (* keep *)
            reg value;

            always @* begin : join_four
                integer j;
                value = 1'b0;
                for (j = 4*k; j < 4*k + 4 && j < HITS; j = j + 1)
                    value = value | skip_hit[j];
            end

            assign skip_part[k] = value;
        end
    endgenerate

    wire grant_skip = |skip_part;

    // Pick the lowest free entry
    reg [QUEUE-1:0] queue_free;

    always @* begin : find_free
        integer j;
        reg     taken;
        taken = 1'b0;
        for (j = 0; j < QUEUE; j = j + 1) begin
            queue_free[j] = ~queue_vld[j] & ~taken;
            taken         = taken | ~queue_vld[j];
        end
    end

    wire             wb_hit       = |wb_match;
    wire [QUEUE-1:0] queue_create = {QUEUE{wb_vld & ~wb_hit}} & queue_free;
    wire [QUEUE-1:0] queue_write  = ({QUEUE{wb_vld}} & wb_match) | queue_create;

    // Block the written entry
    // A grant of the same flow read in this cycle, or any later one still in flight, will look
    // up this entry and then replace it.
    wire wb_blocked = flight_succ[flight_head] | (rd_grant & (rd_flow == wb_flow));

    // Update the in-flight list
    always @(posedge clk) begin : update_flight
        integer i;
        if (rst) begin
            flight_vld   <= {FLIGHT{1'b0}};
            flight_succ  <= {FLIGHT{1'b0}};
            flight_head  <= {FW{1'b0}};
            flight_tail  <= {FW{1'b0}};
            flight_count <= {FC{1'b0}};
        end else begin
            if (rd_grant) begin
                for (i = 0; i < FLIGHT; i = i + 1) begin
                    if (grant_in_flight[i])
                        flight_succ[i] <= 1'b1;
                end
                flight_vld[flight_tail]  <= 1'b1;
                flight_succ[flight_tail] <= 1'b0;
                flight_tail <= (flight_tail == FLIGHT_LAST) ? {FW{1'b0}} : flight_tail + 1'b1;
            end
            if (wb_vld) begin
                flight_vld[flight_head] <= 1'b0;
                flight_head <= (flight_head == FLIGHT_LAST) ? {FW{1'b0}} : flight_head + 1'b1;
            end
            flight_count <= flight_next;
        end
    end

    always @(posedge clk) begin
        if (rd_grant)
            flight_flow[flight_tail] <= rd_flow;
    end

    // Update the queue
    always @(posedge clk) begin : update_queue
        integer j;
        if (rst) begin
            queue_vld     <= {QUEUE{1'b0}};
            queue_blocked <= {QUEUE{1'b0}};
        end else begin
            queue_vld <= (queue_vld & ~drain_select) | queue_create;
            for (j = 0; j < QUEUE; j = j + 1) begin
                if (queue_write[j])
                    queue_blocked[j] <= wb_blocked;
                else if (rd_grant && grant_queued[j])
                    queue_blocked[j] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin : write_queue
        integer j;
        for (j = 0; j < QUEUE; j = j + 1) begin
            if (queue_write[j]) begin
                queue_flow[j] <= wb_flow;
                queue_data[j] <= wb_data[WIDTH-1:0];
            end
        end
    end

    // Count reservations
    // Only a grant that reads its bank reserves an entry, because any other grant replaces the
    // entry of its flow. The count takes a grant's reservation one cycle late, from the registered
    // grant and skip, so that the flow compares of the skip stay off the counter. The hold adds
    // that reservation back.
    wire read_reserve = read_vld & ~read_skip;

    always @(posedge clk) begin
        if (rst)
            reserve_count <= {QW{1'b0}};
        else
            reserve_count <= reserve_count + {{(QW-1){1'b0}}, read_reserve} - {{(QW-2){1'b0}}, drain_count};
    end

    // Register the grant
    // The read registers of the groups hold the same values. Each group keeps its own, because
    // synthesis otherwise merges them into one set that drives all three slice columns.
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            read_vld  <= 1'b0;
            read_skip <= 1'b0;
        end else begin
            read_vld  <= rd_grant;
            read_skip <= grant_skip;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        read_flow <= rd_flow;
    end

    // Register the macro inputs
    // The inputs are registered beside the banks, so every read and drain reaches its macro one
    // cycle after it is decided and the order of reads and drains is unchanged.
    always @(posedge clk) begin
        ram_wdata_south <= tier_data[WIDTH-1:0];
        ram_wdata_north <= tier_data[2*WIDTH-1:WIDTH];
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            localparam [1:0] BANK = b;

            reg        ram_ce;
            reg        ram_we;
            reg  [7:0] ram_addr;
            wire       read_here  = read_go & (read_flow[1:0] == BANK);
            wire [7:0] drain_row  = tier_flow[BANK[1]*10+2 +: 8];
            wire       drain_here = tier_drain[BANK[1]] & (tier_flow[BANK[1]*10] == BANK[0]);

            always @(posedge clk) begin
                if (rst) begin
                    ram_ce <= 1'b0;
                    ram_we <= 1'b0;
                end else begin
                    ram_ce <= init_busy | read_here | drain_here;
                    ram_we <= init_busy | ~read_here;
                end
            end

            always @(posedge clk) begin
                if (read_here)
                    ram_addr <= read_flow[9:2];
                else
                    ram_addr <= drain_row | init_row;
            end

            usr_ctx_ram u_ram (
                .clk   (clk),
                .ce    (ram_ce),
                .we    (ram_we),
                .addr  (ram_addr),
                .wdata ({{(128-WIDTH){1'b0}}, BANK[1] ? ram_wdata_north : ram_wdata_south}),
                .rdata (ram_rdata[b])
            );
        end
    endgenerate

    // Follow the read to its data
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            data_vld  <= 1'b0;
            data_skip <= 1'b0;
            push_vld  <= 1'b0;
            push_skip <= 1'b0;
        end else begin
            data_vld  <= read_vld;
            data_skip <= read_skip;
            push_vld  <= data_vld;
            push_skip <= data_skip;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        data_bank <= read_flow[1:0];
        push_bank <= data_bank;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] push_word = ram_rdata[push_bank];
    /* verilator lint_on UNUSEDSIGNAL */

    // Context FIFO
    reg [WIDTH-1:0] fifo_data [0:FIFO-1];
    reg [FIFO-1:0]  fifo_skip;
    reg [CW-1:0]    fifo_head;
    reg [CW-1:0]    fifo_tail;
    reg [CC-1:0]    fifo_count;

    always @(posedge clk) begin
        if (push_vld) begin
            fifo_data[fifo_tail] <= push_word[WIDTH-1:0];
            fifo_skip[fifo_tail] <= push_skip;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_head     <= {CW{1'b0}};
            fifo_tail     <= {CW{1'b0}};
            fifo_count    <= {CC{1'b0}};
            pending_count <= {CC{1'b0}};
        end else begin
            if (push_vld)
                fifo_tail <= (fifo_tail == FIFO_LAST) ? {CW{1'b0}} : fifo_tail + 1'b1;
            if (cf_pop)
                fifo_head <= (fifo_head == FIFO_LAST) ? {CW{1'b0}} : fifo_head + 1'b1;
            if (push_vld && !cf_pop)
                fifo_count <= fifo_count + 1'b1;
            else if (cf_pop && !push_vld)
                fifo_count <= fifo_count - 1'b1;
            pending_count <= pending_next;
        end
    end

    assign cf_vld  = (fifo_count != {CC{1'b0}});
    assign cf_data = {{(128-WIDTH){1'b0}}, fifo_data[fifo_head]};
    assign cf_skip = fifo_skip[fifo_head];

    // Look up the unit's flow
    // The entries are joined in kept groups of four, as in the drain.
    wire [PARTS*WIDTH-1:0] lookup_part;

    generate
        for (k = 0; k < PARTS; k = k + 1) begin : lookup_mux
            (* keep *)
            reg [WIDTH-1:0] value;

            always @* begin : join_four
                integer j;
                value = {WIDTH{1'b0}};
                for (j = 4*k; j < 4*k + 4 && j < QUEUE; j = j + 1)
                    value = value | ({WIDTH{lookup_match[j]}} & queue_data[j]);
            end

            assign lookup_part[k*WIDTH +: WIDTH] = value;
        end
    endgenerate

    reg [WIDTH-1:0] lookup_data;

    always @* begin : lookup
        integer j;
        lookup_data = {WIDTH{1'b0}};
        for (j = 0; j < PARTS; j = j + 1)
            lookup_data = lookup_data | lookup_part[j*WIDTH +: WIDTH];
    end

    assign wq_hit  = |lookup_match;
    assign wq_data = {{(128-WIDTH){1'b0}}, lookup_data};

    // Request the hold
    // Every count is compared as it will be in the next cycle, except that a grant of this
    // cycle is taken as reserving, to keep the skip decision off the hold path.
    reg [QW-1:0] reserve_bound;

    always @* begin
        reserve_bound = reserve_count + {{(QW-1){1'b0}}, read_reserve} + {{(QW-1){1'b0}}, rd_grant} - {{(QW-2){1'b0}}, drain_count};
        flight_next  = flight_count + {{(FC-1){1'b0}}, rd_grant} - {{(FC-1){1'b0}}, wb_vld};
        pending_next = pending_count + {{(CC-1){1'b0}}, rd_grant} - {{(CC-1){1'b0}}, cf_pop};
    end

    wire flight_full = (flight_next == FLIGHT_SIZE);
    wire fifo_full   = (pending_next == FIFO_SIZE);
    wire queue_full  = (reserve_bound == QUEUE_SIZE);

    assign hold_request = flight_full | queue_full | fifo_full;

endmodule
