// Walker step table
module usr_walker_steps (
    input  wire [255:0] data0,
    input  wire [23:0]  data1,
    input  wire [23:0]  width0,
    input  wire [23:0]  width1,
    input  wire [3:0]   last0,
    output reg  [639:0] table_out
);

    wire [279:0] window = {data1, data0};

    reg  [7:0]   mac_parm;
    reg  [15:0]  len;
    reg  [7:0]   ehdr_len;
    reg  [5:0]   hlen;
    reg  [7:0]   avail;
    reg  [7:0]   fit;
    reg          past_end;
    reg          ehdr_big;
    reg          short;
    reg          before_end;
    reg  [6:0]   near;
    reg  [8:0]   beyond;
    reg  [7:0]   room;
    reg  [7:0]   room_next;
    reg          has_pdu;
    reg          runs;
    reg          stays;
    reg          lands_next;
    reg  [5:0]   beat_width;
    reg  [5:0]   next_width;
    reg          beat_last;
    integer      pos;

    always @(*) begin
        for (pos = 0; pos < 32; pos = pos + 1) begin
            // Take the widths from the copy for this group of eight positions
            beat_width = width0[6*(pos/8) +: 6];
            next_width = width1[6*(pos/8) +: 6];
            beat_last  = last0[pos/8];

            // Read the header fields at this position
            mac_parm = window[8*(pos+1) +: 8];
            len      = {window[8*(pos+2) +: 8], window[8*(pos+3) +: 8]};
            ehdr_len = window[8*pos] ? mac_parm : 8'd0;
            ehdr_big = ehdr_len > 8'd26;
            hlen     = ehdr_big ? 6'd32 : (6'd6 + ehdr_len[5:0]);
            has_pdu  = len > {8'd0, ehdr_len};

            // Compare LEN with the room left in this beat and the next, beside the add
            room       = {2'd0, beat_width} - (pos[7:0] + 8'd6);
            room_next  = room + {2'd0, next_width};
            runs       = room[7] || (len > {8'd0, room});
            stays      = !room[7] && (len < {8'd0, room});
            lands_next = !room_next[7] && (len < {8'd0, room_next});

            // Add the low seven bits of LEN, the carry goes to the high part after the pick
            near   = len[6:0] + pos[6:0] + 7'd6;
            beyond = {2'd0, len[6:0]} + (pos[8:0] + 9'd6 - {3'd0, beat_width});

            // Compare the header end with the segment end and the beat end against
            // EHDR_LEN, not the summed length, to keep the add off the compare.
            // The bytes to the segment end are formed for a last and a full beat
            // apart, so each is one add of a constant.
            avail      = beat_last ? ({2'd0, beat_width} - pos[7:0]) : ({2'd0, next_width} + (8'd32 - pos[7:0]));
            fit        = beat_last ? ({2'd0, beat_width} - (pos[7:0] + 8'd6)) : ({2'd0, next_width} + (8'd26 - pos[7:0]));
            past_end   = beat_last && ({2'd0, beat_width} < pos[7:0]);
            short      = ehdr_big ? (avail < 8'd32) : ((avail < 8'd6) || (fit < ehdr_len));
            before_end = !ehdr_big && !room[7] && (ehdr_len < room);

            table_out[20*pos +: 7]  = runs ? beyond[6:0] : near;
            table_out[20*pos + 7]   = runs && !beyond[8] && beyond[7];
            table_out[20*pos + 8]   = runs && beyond[8];
            table_out[20*pos + 9]   = past_end || short;
            table_out[20*pos + 10]  = runs;
            table_out[20*pos + 11]  = runs ? lands_next : stays;
            table_out[20*pos + 12]  = has_pdu && before_end;
            table_out[20*pos + 13]  = has_pdu;
            table_out[20*pos + 14 +: 6] = short ? avail[5:0] : hlen;
        end
    end

endmodule
