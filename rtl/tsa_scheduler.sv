// Pulse scheduler

module tsa_scheduler #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    // Sample word marks
    input  logic         sample_valid,
    input  logic         sample_start,
    input  logic [2:0]   sample_start_index,
    input  logic         sample_last,

    // Commands and segments
    input  logic         arm,
    input  logic         disarm,
    input  logic [111:0] segment_first,
    input  logic [111:0] segment_length,
    input  logic [79:0]  segment_repeat,
    input  logic         seq_write,
    input  logic [8:0]   seq_write_address,
    input  logic [63:0]  seq_write_data,
    input  logic         bist_close,
    input  logic         bist_hold,

    // Current tau
    input  logic [15:0]  tau,

    // Chip-sequence memories
    output logic [1:0]   seq_men,
    output logic [1:0]   seq_wen,
    output logic [1:0]   seq_ren,
    output logic [7:0]   seq_address0,
    output logic [7:0]   seq_address1,
    output logic [63:0]  seq_din0,
    output logic [63:0]  seq_din1,
    input  logic [63:0]  seq_dout0,
    input  logic [63:0]  seq_dout1,

    // Window control
    output logic         packet_word,
    output logic         take,
    output logic         take_late,
    output logic [2:0]   take_offset,
    output logic [13:0]  take_slot,
    output logic         take_negative,
    output logic [7:0]   take_phase,

    // Packet close
    output logic         close_valid,
    output logic [15:0]  close_number,
    output logic [15:0]  close_skipped,
    output logic [15:0]  close_past_end,
    output logic         close_interrupted,

    // Status
    output logic         armed,
    output logic         packet_active,
    output logic         arm_ready,
    output logic         start_ignored,
    output logic [15:0]  packet_number
);

    // Entries behind the head of the pulse queue
    localparam int DEPTH = 8;

    // Entries taken from one sequence read, and reads in flight or waiting for the pulse search.
    // Four let the walk issue one read a cycle through the two-cycle read latency.
    localparam int CHUNK_ENTRIES = 8;
    localparam int CHUNK_BITS = $clog2(CHUNK_ENTRIES);
    localparam int CHUNKS = 4;

    // The walk stops once it is this many slots ahead of the packet words, and its last step can
    // add up to 7 more. Windows complete up to 17 words from their slot, so 32 finds every pulse in
    // time and keeps every slot and word difference well inside the 14-bit modular compare.
    localparam int LEAD = 32;

    // Cycles from the ARM word's acceptance to the arm pulse
    localparam int ARM_DELAY = 1;
    localparam int START_GAP = 16 - ARM_DELAY;
    localparam int REARM_GAP = 21;

    // Edges from the close to close_valid, so that the last record is summed first
    localparam int DRAIN = 12;

    localparam logic [16:0] HALF_SAMPLE = (LANES % 2 == 0) ? 17'd128 : 17'd0;
    localparam logic [9:0] END_OFFSET = 10'(LANES - LANES / 2 + 1);

    // Packet state
    logic        open;
    logic        ending;
    logic        closing;
    logic        interrupted;
    logic [4:0]  arm_age;
    logic        start_ready;
    logic [4:0]  last_age;
    logic [3:0]  drain_count;
    logic [2:0]  start_index;
    logic [13:0] word_count;
    logic        word_pending;
    logic [15:0] skip_count;
    logic        skip_pending;

    // Sequence walk
    logic        walking;
    logic        walk_ended;
    logic [2:0]  segment;
    logic [2:0]  next_segment;
    logic [13:0] entry;
    logic [13:0] remaining;
    logic [9:0]  repeat_count;
    logic [13:0] slot;
    logic [CHUNK_BITS:0] room;
    logic        pass_end;
    logic [CHUNK_BITS:0] step_length;
    logic signed [17:0] balance;
    logic        walk_step;
    logic        walk_read;
    logic        count_step;

    // Reads in flight
    logic        read1_valid;
    logic [13:0] read1_base;
    logic [4:0]  read1_first;
    logic [CHUNK_BITS-1:0] read1_last;
    logic        read1_bank;
    logic        read2_valid;
    logic [13:0] read2_base;
    logic [4:0]  read2_first;
    logic [CHUNK_BITS-1:0] read2_last;
    logic        read2_bank;
    logic [63:0] read_word;
    logic [2*CHUNK_ENTRIES-1:0] read_chunk;
    logic [CHUNK_ENTRIES-1:0] read_pulses;
    logic [CHUNK_ENTRIES-1:0] read_signs;

    // Reads waiting for the pulse search, the front one at index 0
    logic [CHUNK_ENTRIES-1:0] chunk_pulses [CHUNKS];
    logic [CHUNK_ENTRIES-1:0] chunk_signs [CHUNKS];
    logic [13:0] chunk_base [CHUNKS];
    logic [2:0]  chunk_count;
    logic [2:0]  chunk_fill;
    logic [2:0]  owned;
    logic        enqueue;
    logic        dequeue;

    // Pulse search in the front read
    logic [CHUNK_BITS-1:0] found;
    logic [CHUNK_ENTRIES-1:0] left_over;
    logic        emit;
    logic        pick_valid;
    logic [13:0] found_slot;
    logic [13:0] pick_slot;
    logic        pick_negative;
    logic        push;

    // Pulse queue
    logic [14:0] queue [DEPTH];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic [3:0]  queue_count;
    logic [13:0] front_slot;
    logic        front_negative;
    logic [3:0]  stay_count;
    logic [3:0]  refill_count;
    logic [14:0] front_stay;
    logic [14:0] front_refill;
    logic        head_valid;
    logic [13:0] head_slot;
    logic        head_negative;
    logic        refill;
    logic [14:0] head_next;
    logic [4:0]  occupancy;
    logic        pop;
    logic        flush;

    // Window position from tau
    logic [16:0] shifted_tau;
    logic [9:0]  end_position;
    logic signed [6:0] end_word;
    logic [2:0]  end_index;
    logic [7:0]  phase;

    // Distance of each head the next edge can bring
    logic signed [2:0] head_distance;
    logic signed [2:0] front_distance;

    // Decision
    logic        start_now;
    logic        decide;
    logic [2:0]  index_now;
    logic [2:0]  end_offset;
    logic        start_carry;
    logic        open_carry;
    logic        word_carry;
    logic signed [2:0] distance;
    logic        on_time;
    logic        late;
    logic        skip;

    // Accept the start word. start_ready is registered an edge ahead, so refuse a mark that
    // meets the DISARM or BIST close pulse here as well.
    assign start_now = sample_valid & sample_start & start_ready & ~disarm & ~bist_close;
    assign packet_word = sample_valid & (start_now | (open & ~ending));
    assign decide = head_valid & (open | start_now) & ~bist_close;

    // Locate the window end from tau after the edge before last
    assign shifted_tau = {tau[15], tau} + HALF_SAMPLE;
    assign end_position = {shifted_tau[16], shifted_tau[16:8]} + END_OFFSET;
    assign end_word = end_position[9:3];

    // Saturate the word distance from a slot's window to the newest packet word at -2 and 3, which
    // the decision can't tell from any lower or higher distance. Only the low five bits see tau and
    // the words, and the window end lies within 16 words of its slot for up to 12 lanes, so the
    // carry into the upper nine bits is -2 to 1, and the upper bits are compared for each carry.
    function automatic logic signed [2:0] distance_to(
        input logic [13:0] slot_value,
        input logic [13:0] counted,
        input logic pending,
        input logic signed [6:0] window_end,
        input logic word
    );
        logic signed [6:0] low;
        logic [8:0] high;
        logic [3:0] high_zero;
        logic [3:0] high_ones;
        logic [3:0] high_negative;
        logic [1:0] carry;

        for (int k = 0; k < 4; k++) begin
            high = counted[13:5] - slot_value[13:5] + 9'(k) - 9'd2;
            high_zero[k] = (high == 9'd0);
            high_ones[k] = (high == 9'h1ff);
            high_negative[k] = high[8];
        end

        low = 7'(counted[4:0]) - 7'(slot_value[4:0]) - 7'd1 - window_end + 7'(pending) + 7'(word);
        carry = {~low[6], low[5]};

        if (high_ones[carry] && low[4:0] == 5'h1f) begin
            return -3'sd1;
        end else if (high_negative[carry]) begin
            return -3'sd2;
        end else if (high_zero[carry] && low[4:0] <= 5'd2) begin
            return 3'(low[1:0]);
        end else begin
            return 3'sd3;
        end
    endfunction

    // Form the distance for the head that stays and for the one a refill brings, each with and
    // without this cycle's word, and select last, because packet_word and refill settle late
    always_comb begin
        head_distance = distance_to(head_slot, word_count, word_pending, end_word, 1'b0);
        front_distance = distance_to(front_slot, word_count, word_pending, end_word, 1'b0);
        if (packet_word) begin
            head_distance = distance_to(head_slot, word_count, word_pending, end_word, 1'b1);
            front_distance = distance_to(front_slot, word_count, word_pending, end_word, 1'b1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= '0;
            end_index <= '0;
            phase <= '0;
        end else begin
            distance <= refill ? front_distance : head_distance;
            end_index <= end_position[2:0];
            phase <= shifted_tau[7:0];
        end
    end

    // Place the window end in the word by the start index
    assign index_now = start_now ? sample_start_index : start_index;
    assign end_offset = end_index + index_now;

    // Form the word carry for a start word and for a later word, and select it last
    assign start_carry = (4'(end_index) + 4'(sample_start_index)) > 4'd7;
    assign open_carry = (4'(end_index) + 4'(start_index)) > 4'd7;
    assign word_carry = start_now ? start_carry : open_carry;

    // Decide on D = distance + word - carry: 0 on time, 1 late, 2 or more skipped
    always_comb begin
        on_time = 1'b0;
        late = 1'b0;
        skip = 1'b0;
        case ({packet_word, word_carry})
            2'b10: begin
                on_time = (distance == -3'sd1);
                late = (distance == 3'sd0);
                skip = (distance > 3'sd0);
            end
            2'b01: begin
                on_time = (distance == 3'sd1);
                late = (distance == 3'sd2);
                skip = (distance == 3'sd3);
            end
            default: begin
                on_time = (distance == 3'sd0);
                late = (distance == 3'sd1);
                skip = (distance > 3'sd1);
            end
        endcase
    end

    assign take = decide & (on_time | late);
    assign take_late = late;
    assign take_offset = end_offset;
    assign take_slot = head_slot;
    assign take_negative = head_negative;
    assign take_phase = phase;
    assign pop = decide & (on_time | late | skip);

    // Arming and packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            open <= 1'b0;
            ending <= 1'b0;
            closing <= 1'b0;
            interrupted <= 1'b0;
            start_index <= '0;
            packet_number <= '0;
            close_number <= '0;
        end else begin
            if (arm) begin
                armed <= 1'b1;
                interrupted <= 1'b0;
            end else if (disarm || bist_close || start_now) begin
                armed <= 1'b0;
            end

            if (start_now) begin
                open <= 1'b1;
                start_index <= sample_start_index;
                close_number <= packet_number;
                packet_number <= packet_number + 16'd1;
            end

            if (packet_word && sample_last) begin
                ending <= 1'b1;
            end

            if (open && (ending || bist_close)) begin
                open <= 1'b0;
                ending <= 1'b0;
                closing <= 1'b1;
                interrupted <= bist_close;
            end else if (close_valid) begin
                closing <= 1'b0;
            end
        end
    end

    assign packet_active = open;

    // Count edges since the arm pulse and since the tlast word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_age <= '0;
            last_age <= 5'(REARM_GAP);
        end else begin
            if (arm) begin
                arm_age <= 5'd1;
            end else if (arm_age < 5'(START_GAP)) begin
                arm_age <= arm_age + 5'd1;
            end

            if (packet_word && sample_last) begin
                last_age <= 5'd1;
            end else if (last_age < 5'(REARM_GAP)) begin
                last_age <= last_age + 5'd1;
            end
        end
    end

    assign arm_ready = ~armed & ~open & ~closing & (last_age >= 5'(REARM_GAP));

    // Register the start condition one edge ahead, from armed and arm_age as they will be after
    // the edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ready <= 1'b0;
        end else begin
            start_ready <= ~arm & armed & ~disarm & ~bist_close & ~start_now
                           & (arm_age >= 5'(START_GAP - 1));
        end
    end

    // Flag ignored start marks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ignored <= 1'b0;
        end else begin
            start_ignored <= sample_valid & sample_start & ~start_now;
        end
    end

    // Count packet words and skipped pulses one edge late, from word_pending and skip_pending, so
    // that no increment waits for the decision. The distance and close_skipped add the pending one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
            word_pending <= 1'b0;
            skip_count <= '0;
            skip_pending <= 1'b0;
        end else if (arm) begin
            word_count <= '0;
            word_pending <= 1'b0;
            skip_count <= '0;
            skip_pending <= 1'b0;
        end else begin
            word_count <= word_count + 14'(word_pending);
            word_pending <= packet_word;
            skip_count <= skip_count + 16'(skip_pending);
            skip_pending <= decide & skip & (close_skipped != 16'hffff);
        end
    end

    // Walk the segments a chunk at a time, up to the end of the chunk or of the pass. Every pass
    // costs at least one read, so segments with passes of four entries or fewer can still leave a
    // catch-up without its next pulse.
    assign owned = chunk_count + 3'(read1_valid) + 3'(read2_valid);
    assign walk_read = (armed | open) & walking & ~walk_ended & ~bist_hold & ~seq_write
                       & (owned < 3'(CHUNKS)) & (balance > -18'(LEAD));
    assign count_step = closing & walking & ~walk_ended & (balance > 18'sd0);
    assign walk_step = walk_read | count_step;

    assign room = (CHUNK_BITS+1)'(CHUNK_ENTRIES) - {1'b0, entry[CHUNK_BITS-1:0]};
    assign pass_end = (remaining <= 14'(room));
    assign step_length = pass_end ? remaining[CHUNK_BITS:0] : room;
    assign next_segment = segment + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            walk_ended <= 1'b0;
            segment <= '0;
            entry <= '0;
            remaining <= '0;
            repeat_count <= '0;
            slot <= '0;
        end else if (arm) begin
            walking <= 1'b1;
            walk_ended <= (segment_length[13:0] == 14'd0);
            segment <= '0;
            entry <= segment_first[13:0];
            remaining <= segment_length[13:0];
            repeat_count <= '0;
            slot <= '0;
        end else if (disarm || close_valid || (bist_close && !open)) begin
            walking <= 1'b0;
        end else if (walk_step) begin
            slot <= slot + 14'(step_length);
            if (!pass_end) begin
                entry <= entry + 14'(step_length);
                remaining <= remaining - 14'(step_length);
            end else if (repeat_count != segment_repeat[10*segment +: 10]) begin
                entry <= segment_first[14*segment +: 14];
                remaining <= segment_length[14*segment +: 14];
                repeat_count <= repeat_count + 10'd1;
            end else if (segment == 3'd7 || segment_length[14*next_segment +: 14] == 14'd0) begin
                walk_ended <= 1'b1;
            end else begin
                segment <= next_segment;
                entry <= segment_first[14*next_segment +: 14];
                remaining <= segment_length[14*next_segment +: 14];
                repeat_count <= '0;
            end
        end
    end

    // Track packet words against walked slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            balance <= '0;
        end else if (arm) begin
            balance <= '0;
        end else if (walk_step) begin
            balance <= balance + 18'(packet_word) - 18'(step_length);
        end else if (packet_word && balance != 18'sh1ffff) begin
            balance <= balance + 18'sd1;
        end
    end

    // Drive the chip-sequence ports; a configuration write takes the port
    always_comb begin
        seq_men = '0;
        seq_wen = '0;
        seq_ren = '0;
        seq_address0 = entry[12:5];
        seq_address1 = entry[12:5];
        if (seq_write) begin
            seq_men[seq_write_address[8]] = 1'b1;
            seq_wen[seq_write_address[8]] = 1'b1;
            seq_address0 = seq_write_address[7:0];
            seq_address1 = seq_write_address[7:0];
        end else if (walk_read) begin
            seq_men[entry[13]] = 1'b1;
            seq_ren[entry[13]] = 1'b1;
        end
        if (bist_hold) begin
            seq_men = '0;
            seq_wen = '0;
            seq_ren = '0;
        end
    end

    assign seq_din0 = seq_write_data;
    assign seq_din1 = seq_write_data;

    // Follow each read to its data
    assign flush = arm | disarm | bist_close | (open & ending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_base <= '0;
            read1_first <= '0;
            read1_last <= '0;
            read1_bank <= 1'b0;
            read2_valid <= 1'b0;
            read2_base <= '0;
            read2_first <= '0;
            read2_last <= '0;
            read2_bank <= 1'b0;
        end else begin
            read1_valid <= walk_read & ~flush;
            read1_base <= slot - 14'(entry[CHUNK_BITS-1:0]);
            read1_first <= entry[4:0];
            read1_last <= entry[CHUNK_BITS-1:0] + CHUNK_BITS'(step_length - 1'd1);
            read1_bank <= entry[13];
            read2_valid <= read1_valid & ~flush;
            read2_base <= read1_base;
            read2_first <= read1_first;
            read2_last <= read1_last;
            read2_bank <= read1_bank;
        end
    end

    // Keep the pulses of the walked entries only
    assign read_word = read2_bank ? seq_dout1 : seq_dout0;
    assign read_chunk = read_word[2*CHUNK_ENTRIES*read2_first[4:CHUNK_BITS] +: 2*CHUNK_ENTRIES];

    always_comb begin
        for (int j = 0; j < CHUNK_ENTRIES; j++) begin
            read_pulses[j] = read_chunk[2*j] & (CHUNK_BITS'(j) >= read2_first[CHUNK_BITS-1:0])
                             & (CHUNK_BITS'(j) <= read2_last);
            read_signs[j] = read_chunk[2*j+1];
        end
    end

    // Find the first pulse of the front read
    always_comb begin
        found = '0;
        for (int j = CHUNK_ENTRIES - 1; j >= 0; j--) begin
            if (chunk_pulses[0][j]) begin
                found = CHUNK_BITS'(j);
            end
        end
    end

    assign left_over = chunk_pulses[0] & ~(CHUNK_ENTRIES'(1) << found);
    assign occupancy = 5'(queue_count) + 5'(head_valid) + 5'(pick_valid);

    // Drop reads without a pulse before they are queued, so that empty slots cost the search no
    // cycle. A catch-up then gets one pulse a cycle however far apart the pulses are.
    assign enqueue = read2_valid & (|read_pulses);

    // Pass one pulse a cycle on to the queue, and drop the front read with its last pulse
    assign emit = (chunk_count != 3'd0) & (occupancy < 5'(DEPTH + 1));
    assign dequeue = emit & (left_over == '0);
    assign chunk_fill = chunk_count - 3'(dequeue);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_count <= '0;
        end else if (flush) begin
            chunk_count <= '0;
        end else begin
            chunk_count <= chunk_fill + 3'(enqueue);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < CHUNKS; i++) begin
                chunk_pulses[i] <= '0;
                chunk_signs[i] <= '0;
                chunk_base[i] <= '0;
            end
        end else begin
            for (int i = 0; i < CHUNKS; i++) begin
                if (enqueue && chunk_fill == 3'(i)) begin
                    chunk_pulses[i] <= read_pulses;
                    chunk_signs[i] <= read_signs;
                    chunk_base[i] <= read2_base;
                end else if (dequeue && i < CHUNKS - 1) begin
                    chunk_pulses[i] <= chunk_pulses[(i + 1) % CHUNKS];
                    chunk_signs[i] <= chunk_signs[(i + 1) % CHUNKS];
                    chunk_base[i] <= chunk_base[(i + 1) % CHUNKS];
                end else if (emit && i == 0) begin
                    chunk_pulses[0] <= left_over;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_slot <= '0;
            pick_negative <= 1'b0;
        end else begin
            pick_valid <= emit & ~flush;
            pick_slot <= found_slot;
            pick_negative <= chunk_signs[0][found];
        end
    end

    assign found_slot = chunk_base[0] + 14'(found);
    assign push = pick_valid & ~flush;

    // Queue the pulse entries behind a registered head
    assign refill = ~head_valid | pop;

    always_comb begin
        if (!refill) begin
            head_next = {head_slot, head_negative};
        end else begin
            head_next = {front_slot, front_negative};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_slot <= '0;
            head_negative <= 1'b0;
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else if (flush) begin
            head_valid <= 1'b0;
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            {head_slot, head_negative} <= head_next;
            if (refill) begin
                head_valid <= push | (queue_count != 4'd0);
            end
            if (refill && queue_count != 4'd0) begin
                queue_read <= queue_read + 3'd1;
            end
            if (push && (!refill || queue_count != 4'd0)) begin
                queue_write <= queue_write + 3'd1;
            end
            if (push && !refill) begin
                queue_count <= queue_count + 4'd1;
            end else if (!push && refill && queue_count != 4'd0) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    // Write every pushed entry, also one that a refill takes straight to the head, so that the
    // write waits for no refill. queue_write does not move then, and the entry is never read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                queue[i] <= '0;
            end
        end else if (push && !flush) begin
            queue[queue_write] <= {pick_slot, pick_negative};
        end
    end

    // Hold the entry that a refill brings (the queue front, or the pick while the queue is empty)
    // in a register. It is formed for both outcomes of refill, which settles late, so that the
    // distance and the head wait for no queue read.
    assign stay_count = queue_count + 4'(push);
    assign refill_count = queue_count - 4'(!push && queue_count != 4'd0);

    always_comb begin
        if (flush || stay_count == 4'd0) begin
            front_stay = {found_slot, chunk_signs[0][found]};
        end else if (push && queue_write == queue_read) begin
            front_stay = {pick_slot, pick_negative};
        end else begin
            front_stay = queue[queue_read];
        end

        if (flush || refill_count == 4'd0) begin
            front_refill = {found_slot, chunk_signs[0][found]};
        end else if (push && queue_write == queue_read + 3'd1) begin
            front_refill = {pick_slot, pick_negative};
        end else begin
            front_refill = queue[queue_read + 3'd1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_slot <= '0;
            front_negative <= 1'b0;
        end else begin
            {front_slot, front_negative} <= refill ? front_refill : front_stay;
        end
    end

    // Close the packet once the records are out and past_end is known
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= '0;
            close_valid <= 1'b0;
        end else begin
            if (open && (ending || bist_close)) begin
                drain_count <= 4'(DRAIN);
            end else if (drain_count != 4'd0) begin
                drain_count <= drain_count - 4'd1;
            end
            close_valid <= closing & ~close_valid & (drain_count == 4'd0)
                           & (walk_ended | (balance <= 18'sd0) | ~walking);
        end
    end

    assign close_skipped = skip_count + 16'(skip_pending);
    assign close_interrupted = interrupted;

    always_comb begin
        if (!walk_ended || balance <= 18'sd0) begin
            close_past_end = '0;
        end else if (balance > 18'sd65535) begin
            close_past_end = 16'hffff;
        end else begin
            close_past_end = balance[15:0];
        end
    end

endmodule
