// Resolve bank testbench

module tb_bank;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // stimulus
    logic        fill_half = 1'b0;
    logic [8:0]  fill_tag = 9'd0;
    logic        line_start = 1'b0;
    logic        q_valid = 1'b0;
    logic [63:0] q_data = 64'd0;
    logic        sweep_start = 1'b0;
    logic        dr_req = 1'b0;
    logic [9:0]  dr_addr = 10'd0;
    wire         q_pop;
    wire         bank_busy;
    wire         dr_ack;
    wire         dr_rvalid;
    wire  [63:0] dr_rdata;

    wae_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .fill_half   (fill_half),
        .fill_tag    (fill_tag),
        .line_start  (line_start),
        .q_valid     (q_valid),
        .q_data      (q_data),
        .q_pop       (q_pop),
        .sweep_start (sweep_start),
        .bank_busy   (bank_busy),
        .dr_req      (dr_req),
        .dr_addr     (dr_addr),
        .dr_ack      (dr_ack),
        .dr_rvalid   (dr_rvalid),
        .dr_rdata    (dr_rdata)
    );

    // test settings
    typedef enum int { RANDOM, BACK_TO_BACK, GAP, EQUAL_KEYS, ASCENDING, DESCENDING, SPANS, STALE_BUFFER, GROUPS,
                       FIRST_WRITES, NEAR_KEYS, FOLD, CONFLICTS, LINE_CHANGE, SWEEP_FOLD, PRIORITY,
                       LOSERS } pattern_t;

    string    test_name;
    int       seed = 1;
    pattern_t pattern = RANDOM;
    int       gap = 1;
    int       fields = 1;
    int       lines = 4;
    int       fragments = 40;
    int       index_range = 8;
    int       words = 16;
    int       group_count = 0;
    int       wide_keys = 0;
    int       feed_rate = 100;
    int       ask_rate = 100;
    int       take_period = 1;
    int       take_rate = 100;
    int       sweep_mid_fill = 0;
    int       measure = 0;
    int       cycle_limit = 200000;
    int       set_least = 1;
    int       set_most = 16;
    int       past_words = 0;
    int       between_least = 0;
    int       between_most = 3;
    bit       pace = 0;
    bit       expect_first_writes = 0;
    bit       expect_near_keys = 0;
    bit       expect_reuse = 0;
    bit       expect_swept = 0;
    bit       expect_fold = 0;
    bit       expect_conflicts = 0;
    bit       expect_priority = 0;
    bit       expect_same_cycle = 0;
    bit       expect_losers = 0;

    // errors
    int errors = 0;
    int rule_errors = 0;
    int key_errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors - rule_errors - key_errors <= 10)
            $display("  error: %s", message);
    endfunction

    // Show port rule errors and wrong carried keys apart, so that they never
    // hide the writes that go wrong with them
    function automatic void fail_rule(string message);
        errors++;
        rule_errors++;
        if (rule_errors <= 10)
            $display("  error: %s", message);
    endfunction

    function automatic void fail_key(string message);
        errors++;
        key_errors++;
        if (key_errors <= 5)
            $display("  error: %s", message);
    endfunction

    // random numbers
    int unsigned random_state = 1;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned below(int unsigned n);
        return random_next() % n;
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    // cycle counter
    int cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // walk-order result per word, and the writes it implies per word
    bit          kept [0:1023];
    logic [54:0] kept_record [0:1023];
    logic [63:0] expected_writes [0:1023][$];
    int          expected_pending = 0;

    function automatic logic [18:0] key_of(logic [54:0] record);
        return record[53:35];
    endfunction

    // account one fragment in queue order
    function automatic void resolve(logic [63:0] fragment);
        logic [9:0] address = {fill_half, fragment[63:55]};
        logic [54:0] record = fragment[54:0];
        if (!kept[address] || key_of(record) > key_of(kept_record[address])) begin
            kept[address] = 1'b1;
            kept_record[address] = record;
            expected_writes[address].push_back({fill_tag, record});
            expected_pending++;
        end
    endfunction

    function automatic void forget_half(bit half);
        for (int i = 0; i < 512; i++)
            kept[{half, i[8:0]}] = 1'b0;
    endfunction

    // A group of 16 words is written in a line exactly when it keeps a record.
    function automatic bit group_written(logic [9:0] address);
        for (int i = 0; i < 16; i++)
            if (kept[{address[9:4], i[3:0]}])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int groups_written(bit half);
        int count = 0;
        for (int group = 0; group < (words + 15) / 16; group++)
            count += group_written({half, group[4:0], 4'd0});
        return count;
    endfunction

    // fragment stream of one line
    logic [63:0] feed [$];
    int          feed_head = 0;
    int          key_counter = 0;

    function automatic logic [54:0] make_record(int key);
        logic [54:0] record;
        record[54] = below(2);
        record[53:35] = key[18:0];
        record[34:17] = random_next();
        record[16:0] = random_next();
        return record;
    endfunction

    function automatic int make_key();
        if (wide_keys)
            return {below(8), 15'(random_next())};
        return below(2) * 32768 + below(3);
    endfunction

    function automatic void add(int index, int key);
        feed.push_back({index[8:0], make_record(key)});
    endfunction

    // word and key that closed the previous directed line
    int stale_lines = 0;
    int stale_index = 0;
    int stale_key = 0;

    // words the directed line has used so far
    bit used [0:511];

    function automatic int fresh_word();
        int index;
        for (int tries = 0; tries < 64; tries++) begin
            index = below(words);
            if (!used[index])
                break;
        end
        used[index] = 1'b1;
        return index;
    endfunction

    // words of a history pattern, one to a slot, the first past_words of
    // them from 480 up
    int set_words [$];
    int top_keys [0:15];

    function automatic void choose_words(int count);
        int slots [0:15];
        int other;
        int swap;
        for (int i = 0; i < 16; i++)
            slots[i] = i;
        for (int i = 15; i > 0; i--) begin
            other = below(i + 1);
            swap = slots[i];
            slots[i] = slots[other];
            slots[other] = swap;
        end
        set_words.delete();
        for (int i = 0; i < count; i++)
            set_words.push_back(i < past_words ? 480 + 16 * below(2) + slots[i] : 16 * below(30) + slots[i]);
    endfunction

    // lines of LINE_CHANGE so far, whose keys fall from line to line
    int change_lines = 0;

    // Fragments of the line ahead of a mid-fill sweep, and the feed entry
    // that the queue head stops at until the sweep is requested
    bit sweep_line = 1'b0;
    int split_at = 0;
    int feed_limit = 32'h3fffffff;

    // history slots that the mid-fill sweeps must meet, one per word of each split line
    int swept_slots_due = 0;

    // The feed only grows, so the queue head process owns its pointer.
    function automatic void make_line(int count);
        int index;
        int other;
        int run;
        int first_key;
        int second_key;
        int position = 0;
        int base = feed.size();
        int groups [$];

        for (int i = 0; i < 512; i++)
            used[i] = 1'b0;

        // choose the groups of a line that leaves the others unwritten
        if (pattern == GROUPS) begin
            for (int group = 0; group < words / 16; group++)
                if (group_count == 0 ? chance(50) : below(words / 16 - group) < group_count - groups.size())
                    groups.push_back(group);
            if (groups.size() == 0)
                return;
        end

        // choose the words of a line that uses the history
        case (pattern)
            FOLD, SWEEP_FOLD, LOSERS, PRIORITY: choose_words(set_least + below(set_most - set_least + 1));
            LINE_CHANGE: if (set_words.size() == 0) choose_words(set_most);
            CONFLICTS: begin
                index = 16 * below(28) + below(16);
                set_words.delete();
                for (int i = 0; i < 2 + below(2); i++)
                    set_words.push_back(index + 16 * i);
            end
            default: ;
        endcase
        for (int i = 0; i < set_words.size(); i++)
            top_keys[i] = 200000 + below(100000);
        split_at = 0;
        if (pattern == SWEEP_FOLD) begin
            split_at = count / 2 / set_words.size() * set_words.size();
            if (sweep_line) begin
                feed_limit = base + split_at;
                swept_slots_due += set_words.size();
            end
        end

        while (feed.size() - base < count) begin
            case (pattern)
                BACK_TO_BACK: begin
                    index = below(index_range);
                    run = 2 + below(3);
                    for (int i = 0; i < run; i++)
                        add(index, make_key());
                end
                GAP: begin
                    index = below(index_range);
                    add(index, make_key());
                    for (int i = 0; i < gap; i++) begin
                        other = (index + 1 + below(index_range - 1)) % index_range;
                        add(other, make_key());
                    end
                    add(index, make_key());
                end
                EQUAL_KEYS: add(below(index_range), 12345);
                ASCENDING: begin
                    key_counter++;
                    add(below(index_range), key_counter);
                end
                DESCENDING: begin
                    key_counter--;
                    add(below(index_range), 500000 + key_counter);
                end
                SPANS: begin
                    // every fragment wins: passes over the line with rising keys
                    index = (feed.size() - base) % words;
                    add(index, 1000 + (feed.size() - base) / words);
                end
                STALE_BUFFER: begin
                    // The line opens on the word that closed the previous
                    // line, with a key at or below its key. The write buffer
                    // still holds that record, but not as a valid entry, so
                    // the opening record must be written.
                    add(stale_index, stale_lines % 2 ? stale_key : 1 + stale_lines);
                    index = (5 + 7 * stale_lines) % words;
                    for (int i = 0; i < count - 2; i++) begin
                        do
                            other = below(words);
                        while (other == index || other == stale_index);
                        add(other, make_key());
                    end

                    // close on a new word with the highest key so far
                    stale_index = index;
                    stale_key = 300000 + 1000 * stale_lines;
                    add(stale_index, stale_key);
                    stale_lines++;
                end
                GROUPS: add(16 * groups[below(groups.size())] + below(16), make_key());
                FIRST_WRITES: begin
                    // A word new to the line, 0 to 3 other new words, then
                    // the first word again, which meets its first write in
                    // the result register, the buffer, the port or the last
                    // write
                    index = fresh_word();
                    add(index, make_key());
                    run = below(4);
                    for (int i = 0; i < run; i++)
                        add(fresh_word(), make_key());
                    add(index, make_key());
                    if (chance(30))
                        add(index, make_key());
                end
                NEAR_KEYS: begin
                    // Two fragments to a new word, back to back, so that the
                    // second meets the first in the result register. The
                    // keys agree above a random bit, which decides the
                    // compare either way, or they are equal (position 19).
                    index = fresh_word();
                    position = below(20);
                    first_key = random_next() & 19'h7ffff;
                    second_key = random_next() & ((1 << position) - 1);
                    if (position == 19) begin
                        second_key = first_key;
                    end else begin
                        second_key |= first_key & ~((2 << position) - 1);
                        first_key &= ~(1 << position);
                        if (chance(50))
                            second_key |= 1 << position;
                        else
                            first_key |= 1 << position;
                    end
                    add(index, first_key);
                    add(index, second_key);
                end
                FOLD, CONFLICTS: begin
                    // passes over the words, every fragment nearer than the last to its word
                    position = feed.size() - base;
                    add(set_words[position % set_words.size()], 1000 + position / set_words.size());
                end
                LOSERS: begin
                    // a pass that writes every word, then passes at or below its key
                    position = feed.size() - base;
                    run = position % set_words.size();
                    if (position < set_words.size() || chance(50))
                        add(set_words[run], top_keys[run]);
                    else
                        add(set_words[run], top_keys[run] - 1 - below(1000));
                end
                SWEEP_FOLD: begin
                    // Passes with rising keys, then passes over the same words
                    // with lower keys, which win only because the sweep comes
                    // between them
                    position = feed.size() - base;
                    run = position < split_at ? position : position - split_at;
                    add(set_words[run % set_words.size()],
                        (position < split_at ? 300000 : 1000) + run / set_words.size());
                end
                LINE_CHANGE: begin
                    // The same words in every line, each line's keys below the
                    // previous line's, so a slot left from that line would
                    // make the first fragments lose
                    position = feed.size() - base;
                    add(set_words[position % set_words.size()],
                        400000 - 1000 * change_lines + position / set_words.size());
                end
                PRIORITY: begin
                    // A word of the set nearer than before, other words, then
                    // the word again with a key between its last two. It
                    // skips with the older key from the history, or with the
                    // newer key of a write in the same cycle, and the newer
                    // write in the result register, the buffer or the last
                    // write must decide its compare.
                    position++;
                    run = set_words.size();
                    index = set_words[below(run)];
                    add(index, 1000 * position + 900);
                    for (int i = between_least + below(between_most - between_least + 1); i > 0; i--) begin
                        do
                            other = set_words[below(run)];
                        while (other == index);
                        add(other, 1000 * position + below(1000));
                    end
                    add(index, 1000 * position + 100 + below(700));
                end
                default: add(below(index_range), make_key());
            endcase
        end
        while (feed.size() - base > count)
            void'(feed.pop_back());
        if (pattern == LINE_CHANGE)
            change_lines++;
    endfunction

    // queue head, held until the bank pops it
    int popped = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            int next_head;
            next_head = feed_head;
            if (q_valid && q_pop) begin
                resolve(q_data);
                popped <= popped + 1;
                next_head = feed_head + 1;
            end
            // With pace set, a fragment is offered only once the bank has
            // written every fragment before it.
            if (!q_valid || q_pop) begin
                if (next_head < feed.size() && next_head < feed_limit && chance(feed_rate)
                        && (!pace || (!bank_busy && !(q_valid && q_pop)))) begin
                    q_valid <= 1'b1;
                    q_data <= feed[next_head];
                end else begin
                    q_valid <= 1'b0;
                end
            end
            feed_head <= next_head;
        end
    end

    // SRAM write monitor: fill writes in walk order, sweep writes in address order
    int sweep_writes = 0;
    logic [9:0] sweep_next = 10'd0;

    wire        macro_enable = dut.sram.macro.A_MEN;
    wire        macro_write = dut.sram.macro.A_WEN;
    wire [9:0]  macro_address = dut.sram.macro.A_ADDR;
    wire [63:0] macro_data = dut.sram.macro.A_DIN;

    always @(posedge clk) begin
        if (rst_n && macro_enable && macro_write) begin
            if (macro_data == {9'd511, 55'd0} && dut.sweep_active) begin
                if (expected_pending != 0)
                    fail($sformatf("sweep write while %0d fill writes are pending", expected_pending));
                if (macro_address != sweep_next)
                    fail($sformatf("sweep wrote %0d, expected %0d", macro_address, sweep_next));
                sweep_next <= macro_address + 10'd1;
                sweep_writes <= sweep_writes + 1;
                // every fragment popped before the sweep has been written by now
                if (macro_address == 10'd0) begin
                    for (int i = 0; i < 1024; i++)
                        kept[i] = 1'b0;
                end
            end else if (expected_writes[macro_address].size() == 0) begin
                fail($sformatf("cycle %0d: write to word %0d that walk order does not make", cycle, macro_address));
            end else begin
                if (expected_writes[macro_address][0] != macro_data)
                    fail($sformatf("cycle %0d: word %0d written %h, walk order gives %h", cycle, macro_address,
                                   macro_data, expected_writes[macro_address][0]));
                void'(expected_writes[macro_address].pop_front());
                expected_pending--;
            end
        end
    end

    // Count compares against a word that only a held buffer record matches,
    // to show that the directed lines reach the case. Count the closing
    // records displaced into the buffer as well.
    int stale_compares = 0;
    int displaced_closes = 0;

    always @(posedge clk) begin
        if (rst_n && dut.buffer_valid && dut.buffer_data[53:35] >= 19'd300000)
            displaced_closes <= displaced_closes + 1;
    end

    // Count compares that meet a record for the same word in the result
    // register, by the highest bit in which the two keys differ (19 when
    // they are equal) and by whether the compared fragment must win.
    int near_wins [0:19];
    int near_losses [0:19];

    initial begin
        for (int i = 0; i < 20; i++) begin
            near_wins[i] = 0;
            near_losses[i] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && dut.compare_valid && dut.result_valid && dut.result_data[63:55] == dut.compare_data[63:55]) begin
            logic [18:0] compare_key;
            logic [18:0] result_key;
            int position;
            compare_key = dut.compare_data[53:35];
            result_key = dut.result_data[53:35];
            position = 19;
            for (int i = 0; i < 19; i++)
                if (compare_key[i] != result_key[i])
                    position = i;
            if (compare_key > result_key)
                near_wins[position]++;
            else
                near_losses[position]++;
        end
    end

    // Words that the fill has written to the SRAM since the line start or
    // the sweep, from the writes seen at the macro. Words once written and
    // then cleared hold an older line's record or, after a sweep in the
    // line, the empty one.
    bit line_written [0:1023];
    bit earlier_written [0:1023];
    bit swept_written [0:1023];

    // words that a fragment has gone to since the line start or the sweep
    bit touched [0:1023];

    // Shadow of the write history: the valid bit, index bits 8:4 and key of
    // the last fill write to each slot, and the slots as the line start or
    // the sweep found them before clearing them
    bit          slot_valid [0:15];
    logic [4:0]  slot_high [0:15];
    logic [18:0] slot_key [0:15];
    bit          line_slot_valid [0:15];
    logic [4:0]  line_slot_high [0:15];
    bit          sweep_slot_valid [0:15];
    logic [4:0]  sweep_slot_high [0:15];

    wire [9:0]  issue_address = {fill_half, dut.issue_data[63:55]};
    wire        sweep_write = macro_enable && macro_write && dut.sweep_active;
    wire        fill_write = macro_enable && macro_write && !dut.sweep_active;
    wire        drain_read = dr_req && dr_ack && macro_enable && !macro_write && macro_address == dr_addr;
    wire        fill_read = macro_enable && !macro_write && !drain_read;
    wire [18:0] macro_key = macro_data[53:35];

    function automatic bit history_holds(logic [9:0] address);
        return slot_valid[address[3:0]] && slot_high[address[3:0]] == address[8:4];
    endfunction

    // A fragment needs a fill read unless its word is written in the same
    // cycle, the history holds its word, or the line has not written its
    // word. Words 480 to 511 lie past a line and have no flag.
    function automatic bit needs_read(logic [9:0] address, bit written_now);
        return !written_now && !history_holds(address) && (address[8:0] >= 9'd480 || line_written[address]);
    endfunction

    function automatic string read_reason(logic [9:0] address, bit written_now);
        if (written_now)
            return "written in the same cycle";
        if (history_holds(address))
            return "held by the history";
        if (address[8:0] >= 9'd480)
            return "past the line and not in the history";
        if (line_written[address])
            return "written in the line and not in the history";
        return "not written in the line";
    endfunction

    // fill reads, and the fragments that left the issue register
    int fill_reads = 0;
    int reads_needed = 0;
    int fill_skips = 0;
    int departures = 0;

    // hazards the directed lines reach
    int skips_meeting_result = 0;
    int skips_meeting_buffer = 0;
    int skips_meeting_last = 0;
    int reads_meeting_last = 0;
    int same_cycle_firsts = 0;
    int skips_while_writing = 0;
    int earlier_word_skips = 0;
    int swept_word_skips = 0;
    int drain_wait = 0;
    int drain_wait_most = 0;

    // history cases the directed lines reach
    int history_skips = 0;
    int same_cycle_skips = 0;
    int same_cycle_over_history = 0;
    int conflict_reads = 0;
    int written_word_fragments = 0;
    int later_fragments = 0;
    int later_reads = 0;
    int history_meeting_result = 0;
    int history_meeting_buffer = 0;
    int history_meeting_last = 0;
    int history_losses = 0;
    int history_ties = 0;
    int stale_line_slots = 0;
    int stale_sweep_slots = 0;

    // the issue register in the cycle before, the fragment now in the
    // access stage, and the fill write of the cycle before
    bit          was_issue_valid = 1'b0;
    logic [9:0]  was_address;
    bit          was_needed;
    string       was_reason;
    bit          was_read;
    bit          was_writing;
    bit          was_earlier;
    bit          was_swept;
    bit          was_sweeping;
    bit          was_same;
    bit          was_history;
    bit          was_known;
    logic [18:0] was_key;
    bit          was_first_write;
    bit          was_other_key;
    bit          was_written_word;
    bit          was_conflict;
    bit          comparing = 1'b0;
    logic [9:0]  comparing_address;
    bit          comparing_skipped;
    bit          comparing_history;
    logic [18:0] comparing_key;
    bit          last_write_valid = 1'b0;
    logic [9:0]  last_write_address;
    logic [18:0] last_write_key;

    always @(posedge clk) begin
        if (rst_n) begin
            bit needed;
            bit written_now;

            // The fragment that left the issue register two cycles ago meets
            // the newer records of its word: the result register, the
            // buffer, or the write of the cycle before, made after its read
            // or its skip.
            if (comparing && dut.compare_valid) begin
                bit in_result;
                bit in_buffer;
                bit in_last;
                in_result = dut.result_valid && dut.result_data[63:55] == comparing_address[8:0];
                in_buffer = dut.buffer_valid && dut.buffer_data[63:55] == comparing_address[8:0];
                in_last = last_write_valid && last_write_address == comparing_address;
                // Only the buffer, no longer valid, matches the word. It
                // holds the previous line's record, which a skip or a read
                // of an older line's record must beat.
                if (!dut.buffer_valid && !in_result && !in_last && (comparing_skipped || dut.capture_stale)
                        && dut.buffer_data[63:55] == comparing_address[8:0]
                        && dut.compare_data[53:35] <= dut.buffer_data[53:35])
                    stale_compares++;
                if (comparing_skipped && in_result)
                    skips_meeting_result++;
                else if (comparing_skipped && in_buffer)
                    skips_meeting_buffer++;
                else if (comparing_skipped && in_last)
                    skips_meeting_last++;
                else if (!in_result && !in_buffer && in_last)
                    reads_meeting_last++;

                // A skip with the key from the history meets a newer record
                // of its word with another key, or the history's key alone
                // decides, and the fragment must lose at or below it
                if (comparing_history) begin
                    if (in_result && dut.result_data[53:35] != comparing_key)
                        history_meeting_result++;
                    else if (!in_result && in_buffer && dut.buffer_data[53:35] != comparing_key)
                        history_meeting_buffer++;
                    else if (!in_result && !in_buffer && in_last && last_write_key != comparing_key)
                        history_meeting_last++;
                    else if (!in_result && !in_buffer && !in_last && dut.compare_data[53:35] <= comparing_key) begin
                        history_losses++;
                        if (dut.compare_data[53:35] == comparing_key)
                            history_ties++;
                    end
                end
            end
            comparing = 1'b0;

            // A fragment leaves the issue register with a fill read exactly
            // when it needs one, and at once when it does not. A skip
            // carries the key of the write in the same cycle or, failing
            // that, the history's key, and no key when the line has not
            // written its word.
            if (was_issue_valid && dut.access_valid) begin
                departures++;
                if (was_read && !was_needed)
                    fail_rule($sformatf("cycle %0d: fragment to word %0d, %s, left with a fill read", cycle - 1,
                                        was_address, was_reason));
                if (!was_read && was_needed)
                    fail_rule($sformatf("cycle %0d: fragment to word %0d, %s, left without a fill read", cycle - 1,
                                        was_address, was_reason));
                if (was_read && dut.access_known)
                    fail_key($sformatf("cycle %0d: fragment to word %0d left with a fill read and a known key",
                                       cycle - 1, was_address));
                else if (!was_read && was_known && !dut.access_known)
                    fail_key($sformatf("cycle %0d: fragment to word %0d, %s, skipped without a known key", cycle - 1,
                                       was_address, was_reason));
                else if (!was_read && !was_known && dut.access_known)
                    fail_key($sformatf("cycle %0d: fragment to word %0d, %s, skipped with a known key", cycle - 1,
                                       was_address, was_reason));
                else if (!was_read && was_known && dut.access_key != was_key)
                    fail_key($sformatf("cycle %0d: fragment to word %0d, %s, skipped with key %0d, expected %0d",
                                       cycle - 1, was_address, was_reason, dut.access_key, was_key));
                if (was_needed)
                    reads_needed++;
                if (was_read && was_conflict)
                    conflict_reads++;
                if (was_written_word)
                    written_word_fragments++;
                if (touched[was_address]) begin
                    later_fragments++;
                    if (was_read)
                        later_reads++;
                end else begin
                    if (line_slot_valid[was_address[3:0]] && line_slot_high[was_address[3:0]] == was_address[8:4])
                        stale_line_slots++;
                    if (sweep_slot_valid[was_address[3:0]] && sweep_slot_high[was_address[3:0]] == was_address[8:4])
                        stale_sweep_slots++;
                end
                touched[was_address] = 1'b1;
                if (!was_read) begin
                    fill_skips++;
                    if (was_writing)
                        skips_while_writing++;
                    if (was_earlier)
                        earlier_word_skips++;
                    if (was_swept)
                        swept_word_skips++;
                    if (was_same) begin
                        same_cycle_skips++;
                        if (was_first_write)
                            same_cycle_firsts++;
                        if (was_history && was_other_key)
                            same_cycle_over_history++;
                    end else if (was_history) begin
                        history_skips++;
                    end
                end
                comparing = 1'b1;
                comparing_address = was_address;
                comparing_skipped = !was_read;
                comparing_history = !was_read && was_history && !was_same;
                comparing_key = was_key;
            end else if (was_issue_valid && !was_needed && !was_sweeping) begin
                fail_rule($sformatf("cycle %0d: fragment to word %0d, %s, waited in the issue register", cycle - 1,
                                    was_address, was_reason));
            end

            // what the fragment in the issue register needs
            written_now = fill_write && macro_address == issue_address;
            needed = dut.issue_valid && needs_read(issue_address, written_now);

            // a fill read only for a fragment that needs it
            if (fill_read) begin
                fill_reads++;
                if (history_holds(macro_address))
                    fail_rule($sformatf("cycle %0d: fill read of word %0d, which the history holds", cycle,
                                        macro_address));
                else if (!needs_read(macro_address, 1'b0))
                    fail_rule($sformatf("cycle %0d: fill read of word %0d, which the line has not written", cycle,
                                        macro_address));
                if (!dut.issue_valid || macro_address != issue_address)
                    fail_rule($sformatf("cycle %0d: fill read of word %0d with no fragment to it waiting", cycle,
                                        macro_address));
            end

            // The port must be used in every cycle in which work waits: a
            // fragment that needs a read, a result, the buffer, the sweep, or
            // a drain read of a written group. A drain read of a group that
            // the line never wrote is no work for the port.
            if (!macro_enable && (needed || dut.result_valid || dut.buffer_valid || dut.sweep_active
                    || (dr_req && group_written(dr_addr))))
                fail_rule($sformatf("cycle %0d: port idle while work waits", cycle));

            // longest wait of a drain request
            drain_wait = dr_req && !dr_ack ? drain_wait + 1 : 0;
            if (drain_wait > drain_wait_most)
                drain_wait_most = drain_wait;

            was_issue_valid = dut.issue_valid;
            was_address = issue_address;
            was_needed = needed;
            was_reason = read_reason(issue_address, written_now);
            was_read = fill_read;
            was_writing = macro_enable && macro_write;
            was_earlier = earlier_written[issue_address];
            was_swept = swept_written[issue_address];
            was_sweeping = dut.sweep_active;
            was_same = written_now;
            was_history = history_holds(issue_address);
            was_known = written_now || was_history;
            was_key = written_now ? macro_key : slot_key[issue_address[3:0]];
            was_first_write = written_now && !line_written[issue_address];
            was_other_key = slot_key[issue_address[3:0]] != macro_key;
            was_written_word = written_now || line_written[issue_address];
            was_conflict = slot_valid[issue_address[3:0]] && !was_history;
            last_write_valid = fill_write;
            last_write_address = macro_address;
            last_write_key = macro_key;

            // the words written and the history, and what the sweep clears
            if (fill_write) begin
                line_written[macro_address] = 1'b1;
                slot_valid[macro_address[3:0]] = 1'b1;
                slot_high[macro_address[3:0]] = macro_address[8:4];
                slot_key[macro_address[3:0]] = macro_key;
            end
            if (sweep_write && macro_address == 10'd0) begin
                for (int i = 0; i < 16; i++) begin
                    sweep_slot_valid[i] = slot_valid[i];
                    sweep_slot_high[i] = slot_high[i];
                    line_slot_valid[i] = 1'b0;
                end
                for (int i = 0; i < 1024; i++)
                    touched[i] = 1'b0;
            end
            if (sweep_write) begin
                for (int i = 0; i < 16; i++)
                    slot_valid[i] = 1'b0;
            end
            if (sweep_write && line_written[macro_address]) begin
                line_written[macro_address] = 1'b0;
                swept_written[macro_address] = 1'b1;
                earlier_written[macro_address] = 1'b1;
            end
        end

        // a line start clears the words of the half it fills and the history
        if (line_start) begin
            for (int i = 0; i < 512; i++) begin
                logic [9:0] address;
                address = {fill_half, i[8:0]};
                if (line_written[address])
                    earlier_written[address] = 1'b1;
                line_written[address] = 1'b0;
                swept_written[address] = 1'b0;
            end
            for (int i = 0; i < 16; i++) begin
                line_slot_valid[i] = slot_valid[i];
                line_slot_high[i] = slot_high[i];
                sweep_slot_valid[i] = 1'b0;
                slot_valid[i] = 1'b0;
            end
            for (int i = 0; i < 1024; i++)
                touched[i] = 1'b0;
        end
    end

    // drain reader: requests held until taken, at most two records ahead
    bit          draining = 1'b0;
    bit          drain_half = 1'b0;
    logic [8:0]  drain_tag = 9'd0;
    int          drain_requested = 0;
    int          drain_returned = 0;
    int          drain_taken = 0;
    int          drain_held = 0;
    int          take_wait = 0;
    int          ack_cycle [$];
    int          drain_port_reads = 0;
    int          drain_empty_reads = 0;

    always @(posedge clk) begin
        if (rst_n && draining) begin
            int requested;
            int held;
            int outstanding;
            requested = drain_requested;
            held = drain_held;
            if (dr_req && dr_ack) begin
                requested++;
                ack_cycle.push_back(cycle);
            end

            // a written group is read through the port, any other answered at once without it
            if (dr_req && group_written(dr_addr)) begin
                if (dr_ack && !(macro_enable && !macro_write && macro_address == dr_addr))
                    fail($sformatf("cycle %0d: drain of word %0d in a written group acknowledged without its read",
                                   cycle, dr_addr));
                if (dr_ack)
                    drain_port_reads <= drain_port_reads + 1;
            end else if (dr_req) begin
                if (!dr_ack)
                    fail($sformatf("cycle %0d: drain of word %0d in an unwritten group not acknowledged at once",
                                   cycle, dr_addr));
                if (macro_enable && !macro_write && macro_address == dr_addr)
                    fail($sformatf("cycle %0d: drain of word %0d in an unwritten group used the port", cycle, dr_addr));
                drain_empty_reads <= drain_empty_reads + 1;
            end
            if (dr_rvalid) begin
                logic [9:0] address;
                address = {drain_half, drain_returned[8:0]};
                if (ack_cycle.size() == 0 || cycle - ack_cycle[0] != 2)
                    fail($sformatf("cycle %0d: drain data not two cycles after its read", cycle));
                if (ack_cycle.size() != 0)
                    void'(ack_cycle.pop_front());
                if (!group_written(address)) begin
                    if (dr_rdata != {9'd511, 55'd0})
                        fail($sformatf("drain of word %0d in an unwritten group gave %h, not the empty record",
                                       address, dr_rdata));
                end else if (kept[address]) begin
                    if (dr_rdata != {drain_tag, kept_record[address]})
                        fail($sformatf("drain of word %0d gave %h, walk order gives %h", address, dr_rdata,
                                       {drain_tag, kept_record[address]}));
                end else if (dr_rdata[63:55] == drain_tag) begin
                    fail($sformatf("drain of word %0d gave covered %h for an empty word", address, dr_rdata));
                end
                drain_returned <= drain_returned + 1;
                held++;
            end
            if (drain_held > 0 && take_wait == 0 && chance(take_rate)) begin
                held--;
                drain_taken <= drain_taken + 1;
                take_wait <= take_period - 1;
            end else if (take_wait > 0) begin
                take_wait <= take_wait - 1;
            end
            outstanding = requested - drain_returned - (dr_rvalid ? 1 : 0);
            if (!(dr_req && !dr_ack)) begin
                if (requested < words && outstanding + held < 2 && chance(ask_rate)) begin
                    dr_req <= 1'b1;
                    dr_addr <= {drain_half, requested[8:0]};
                end else begin
                    dr_req <= 1'b0;
                end
            end
            drain_requested <= requested;
            drain_held <= held;
        end
    end

    // step the clock
    task automatic tick(int n = 1);
        repeat (n) @(posedge clk);
    endtask

    // one line's fill, until every fragment is written
    task automatic fill_line(int line_index, int count);
        fill_half <= line_index[0];
        fill_tag <= line_index[9:1];

        // Pulse the line start between edges, so that the gated flops and
        // the others see it at the same edge.
        fork
            begin
                @(negedge clk);
                line_start = 1'b1;
                @(negedge clk);
                line_start = 1'b0;
            end
        join_none
        tick();
        forget_half(line_index[0]);
        sweep_line = sweep_mid_fill && line_index == 0;
        make_line(count);

        // A split line holds its second part at the queue head until the
        // sweep is requested, 0 to 2 cycles after the first part is taken.
        if (sweep_line) begin
            int base = popped;
            int at = split_at > 0 ? split_at : 1 + below(count > 1 ? count - 1 : 1);
            while (popped - base < at)
                tick();
            repeat (below(3))
                tick();
            sweep_next <= 10'd0;
            sweep_start <= 1'b1;
            tick();
            sweep_start <= 1'b0;
            feed_limit = 32'h3fffffff;
        end
        while (feed_head < feed.size() || q_valid || bank_busy)
            tick();
        tick();
        if (expected_pending != 0)
            fail($sformatf("line %0d: %0d walk-order writes never made", line_index, expected_pending));
        for (int i = 0; i < 512; i++) begin
            logic [9:0] address = {line_index[0], i[8:0]};
            logic [63:0] word = dut.sram.macro.memory[address];
            if (kept[address] && word != {line_index[9:1], kept_record[address]})
                fail($sformatf("line %0d: word %0d holds %h, walk order gives %h", line_index, address, word,
                               {line_index[9:1], kept_record[address]}));
            if (!kept[address] && word[63:55] == line_index[9:1])
                fail($sformatf("line %0d: empty word %0d holds covered %h", line_index, address, word));
        end
    endtask

    // one line's drain, every record taken
    task automatic drain_line(int line_index);
        drain_half = line_index[0];
        drain_tag = line_index[9:1];
        drain_requested = 0;
        drain_returned = 0;
        drain_taken = 0;
        drain_held = 0;
        take_wait = 0;
        ack_cycle.delete();
        draining = 1'b1;
        while (drain_taken < words)
            tick();
        draining = 1'b0;
        dr_req <= 1'b0;
    endtask

    // sweep and its check
    task automatic sweep();
        int writes_before = sweep_writes;
        sweep_next <= 10'd0;
        sweep_start <= 1'b1;
        tick();
        sweep_start <= 1'b0;
        tick();
        while (bank_busy)
            tick();
        tick();
        if (sweep_writes - writes_before != 1024)
            fail($sformatf("sweep made %0d writes", sweep_writes - writes_before));
        for (int i = 0; i < 1024; i++) begin
            if (dut.sram.macro.memory[i] != {9'd511, 55'd0}) begin
                fail($sformatf("word %0d not empty after the sweep", i));
                break;
            end
        end
        for (int i = 0; i < 1024; i++)
            kept[i] = 1'b0;
    endtask

    // lines of a field: line L fills while L - 1 drains
    int drained = 0;

    task automatic run_field();
        drained = 0;
        for (int line_index = 0; line_index < lines; line_index++) begin
            int start;
            int count;
            int previous_groups;
            while (drained < line_index - 1)
                tick();
            count = fragments;
            if (measure && line_index == 1) begin
                count = measure;
                pattern = SPANS;
                previous_groups = groups_written(1'b0);
            end
            start = cycle;
            fill_line(line_index, count);
            if (measure && line_index == 1) begin
                while (drained < 1)
                    tick();
                // the port's accesses plus the pipeline's latency
                $display("FIGURE fill_cycles %0d previous_groups %0d", cycle - start, previous_groups);
                if (cycle - start > 2 * measure + 16 * previous_groups + 10)
                    fail($sformatf("measured line took %0d cycles, more than %0d", cycle - start,
                                   2 * measure + 16 * previous_groups + 10));
            end
            fork
                automatic int line_drained = line_index;
                begin
                    while (drained < line_drained)
                        tick();
                    drain_line(line_drained);
                    drained++;
                end
            join_none
        end
        while (drained < lines)
            tick();
    endtask

    // watchdog
    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            $display("FAIL %s: cycle limit %0d reached", test_name, cycle_limit);
            $finish;
        end
    end

    // settings per test
    task automatic configure();
        case (test_name)
            "back_to_back": begin pattern = BACK_TO_BACK; index_range = 4; end
            "gap_1": begin pattern = GAP; gap = 1; index_range = 6; end
            "gap_2": begin pattern = GAP; gap = 2; index_range = 6; end
            "gap_3": begin pattern = GAP; gap = 3; index_range = 6; end
            "gap_4": begin pattern = GAP; gap = 4; index_range = 6; end
            "equal_keys": begin pattern = EQUAL_KEYS; index_range = 4; end
            "ascending": begin pattern = ASCENDING; index_range = 3; end
            "descending": begin pattern = DESCENDING; index_range = 3; end
            "stale_tags": begin lines = 8; fragments = 3; index_range = 16; end
            "random_small": begin index_range = 2; feed_rate = 70; ask_rate = 50; take_rate = 40; end
            "random_wide": begin index_range = 64; words = 64; wide_keys = 1; fragments = 300; end
            "drain_pressure": begin index_range = 4; fragments = 60; ask_rate = 100; take_rate = 100; end
            "drain_collisions": begin pattern = GAP; gap = 1; index_range = 3; words = 64; fragments = 200; lines = 12; ask_rate = 40; end
            "sweep_fields": begin fields = 3; lines = 3; index_range = 4; feed_rate = 60; ask_rate = 70; end
            "sweep_mid_fill": begin sweep_mid_fill = 1; fields = 3; lines = 2; index_range = 4; expect_swept = 1; end
            "stale_buffer": begin pattern = STALE_BUFFER; fields = 2; lines = 4; fragments = 12; end
            "first_writes": begin
                pattern = FIRST_WRITES;
                words = 512;
                fragments = 300;
                lines = 6;
                wide_keys = 1;
                expect_first_writes = 1;
            end
            "first_writes_sparse": begin
                pattern = FIRST_WRITES;
                words = 512;
                fragments = 200;
                lines = 6;
                feed_rate = 50;
                ask_rate = 60;
                take_rate = 60;
                expect_first_writes = 1;
            end
            "near_keys": begin
                pattern = NEAR_KEYS;
                words = 256;
                fragments = 160;
                lines = 6;
                expect_near_keys = 1;
            end
            "reused_words": begin
                index_range = 24;
                words = 32;
                fragments = 30;
                lines = 8;
                fields = 2;
                feed_rate = 70;
                expect_reuse = 1;
            end
            "unwritten_groups": begin
                pattern = GROUPS;
                words = 128;
                fragments = 40;
                lines = 8;
                fields = 2;
                feed_rate = 80;
                take_rate = 70;
            end
            "sparse_packing": begin
                pattern = GROUPS;
                group_count = 2;
                lines = 2;
                words = 480;
                fragments = 200;
                measure = 1400;
                take_period = 4;
                wide_keys = 1;
            end
            "r1_packing": begin
                lines = 2;
                words = 480;
                fragments = 200;
                index_range = 480;
                measure = 1215;
                take_period = 4;
                wide_keys = 1;
            end
            "history_fold": begin
                pattern = FOLD;
                words = 480;
                fragments = 240;
                lines = 6;
                fields = 2;
                expect_fold = 1;
            end
            "slot_conflicts": begin
                pattern = CONFLICTS;
                words = 480;
                fragments = 40;
                lines = 4;
                pace = 1;
                expect_conflicts = 1;
            end
            "history_line_change": begin
                pattern = LINE_CHANGE;
                words = 512;
                set_most = 12;
                past_words = 4;
                fragments = 48;
                lines = 6;
                fields = 2;
            end
            "history_sweep": begin
                pattern = SWEEP_FOLD;
                sweep_mid_fill = 1;
                words = 512;
                set_least = 4;
                past_words = 2;
                fragments = 96;
                lines = 2;
                fields = 3;
                expect_swept = 1;
            end
            "history_priority": begin
                pattern = PRIORITY;
                words = 480;
                set_least = 3;
                fragments = 200;
                lines = 6;
                expect_priority = 1;
            end
            "same_cycle_write": begin
                pattern = PRIORITY;
                words = 480;
                set_least = 3;
                between_least = 2;
                between_most = 2;
                fragments = 200;
                lines = 6;
                expect_same_cycle = 1;
            end
            "history_losers": begin
                pattern = LOSERS;
                words = 480;
                set_least = 4;
                fragments = 160;
                lines = 6;
                expect_losers = 1;
            end
            default: begin
                $display("FAIL %s: unknown test", test_name);
                $finish;
            end
        endcase
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random_small";
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
        configure();
        $display("%s: seed %0d", test_name, seed);

        for (int i = 0; i < 1024; i++)
            kept[i] = 1'b0;

        // reset, then the sweep that follows it
        tick(3);
        rst_n = 1'b1;
        tick(2);
        sweep();

        for (int field = 0; field < fields; field++) begin
            $display("  field %0d", field);
            run_field();
            sweep();
        end

        // every directed line after the first opens on a held buffer record
        if (pattern == STALE_BUFFER) begin
            $display("FIGURE stale_compares %0d displaced_closes %0d", stale_compares, displaced_closes);
            if (stale_compares < fields * lines - 1)
                fail($sformatf("%0d compares against a held buffer record, expected %0d", stale_compares,
                               fields * lines - 1));
        end

        // fill reads exactly for the fragments that need them, and the hazards reached
        $display("FIGURE fill_reads %0d reads_needed %0d skips %0d departures %0d popped %0d", fill_reads,
                 reads_needed, fill_skips, departures, popped);
        $display("FIGURE skips_meeting result %0d buffer %0d last %0d reads_meeting_last %0d same_cycle_firsts %0d skips_while_writing %0d",
                 skips_meeting_result, skips_meeting_buffer, skips_meeting_last, reads_meeting_last, same_cycle_firsts,
                 skips_while_writing);
        $display("FIGURE history_skips %0d same_cycle_skips %0d conflict_reads %0d written_word_fragments %0d later_fragments %0d later_reads %0d",
                 history_skips, same_cycle_skips, conflict_reads, written_word_fragments, later_fragments, later_reads);
        $display("FIGURE earlier_word_skips %0d swept_word_skips %0d drain_wait_most %0d", earlier_word_skips,
                 swept_word_skips, drain_wait_most);
        if (fill_reads != reads_needed)
            fail($sformatf("%0d fill reads for %0d fragments that needed one", fill_reads, reads_needed));
        if (departures != popped)
            fail($sformatf("%0d fragments left the issue register, %0d were popped", departures, popped));
        if (expect_first_writes) begin
            if (skips_meeting_result == 0)
                fail("no skip met the first write of its word in the result register");
            if (skips_meeting_buffer == 0)
                fail("no skip met the first write of its word in the buffer");
            if (skips_meeting_last == 0)
                fail("no skip met the first write of its word as the last write");
            if (same_cycle_firsts == 0)
                fail("no fragment met the first write of its word in the same cycle");
            if (skips_while_writing == 0)
                fail("no skip in a cycle in which the port wrote");
        end

        // Every key bit must decide a compare against the result register
        // both ways, and equal keys must meet there.
        if (expect_near_keys) begin
            string wins = "";
            string losses = "";
            for (int i = 0; i < 20; i++) begin
                wins = {wins, $sformatf(" %0d", near_wins[i])};
                losses = {losses, $sformatf(" %0d", near_losses[i])};
                if (i < 19 && near_wins[i] == 0)
                    fail($sformatf("no compare against the result register won on key bit %0d", i));
                if (near_losses[i] == 0)
                    fail(i < 19 ? $sformatf("no compare against the result register lost on key bit %0d", i)
                                : "no compare against the result register met an equal key");
            end
            $display("FIGURE near_wins%s", wins);
            $display("FIGURE near_losses%s", losses);
        end

        // A fold over words of their own slots never reads after the first
        // touches, and those skip too, since every word lies below 480
        if (expect_fold) begin
            $display("FIGURE fold fragments %0d fill_reads %0d to_written_words %0d", popped, fill_reads,
                     written_word_fragments);
            if (fill_reads != 0)
                fail($sformatf("fold: %0d fill reads of %0d fragments, expected none", fill_reads, popped));
        end

        // Words 16 apart, taken one at a time: every fragment after the
        // first to its word finds the other word in its slot
        if (expect_conflicts) begin
            $display("FIGURE conflicts later_fragments %0d later_reads %0d conflict_reads %0d", later_fragments,
                     later_reads, conflict_reads);
            if (later_fragments == 0 || later_reads != later_fragments || conflict_reads != later_fragments)
                fail($sformatf("conflicts: %0d fill reads and %0d conflict reads for %0d later fragments", later_reads,
                               conflict_reads, later_fragments));
        end

        // Every line after the first of a field opens on the words that the
        // line before left in the history
        if (pattern == LINE_CHANGE) begin
            $display("FIGURE stale_line_slots %0d", stale_line_slots);
            if (stale_line_slots != fields * (lines - 1) * set_most)
                fail($sformatf("%0d first touches met a slot left from the line before, expected %0d",
                               stale_line_slots, fields * (lines - 1) * set_most));
        end

        // every word of a split line is touched again after the sweep
        if (pattern == SWEEP_FOLD) begin
            $display("FIGURE stale_sweep_slots %0d", stale_sweep_slots);
            if (stale_sweep_slots != swept_slots_due)
                fail($sformatf("%0d first touches met a slot that the sweep cleared, expected %0d",
                               stale_sweep_slots, swept_slots_due));
        end

        $display("FIGURE history_meeting result %0d buffer %0d last %0d same_cycle_over_history %0d losses %0d ties %0d",
                 history_meeting_result, history_meeting_buffer, history_meeting_last, same_cycle_over_history,
                 history_losses, history_ties);
        if (expect_priority) begin
            if (history_meeting_result == 0)
                fail("no skip with the history's key met a newer record of its word in the result register");
            if (history_meeting_buffer == 0)
                fail("no skip with the history's key met a newer record of its word in the buffer");
            if (history_meeting_last == 0)
                fail("no skip with the history's key met a newer record of its word as the last write");
        end
        if (expect_same_cycle && same_cycle_over_history == 0)
            fail("no skip met a write to its word in the same cycle while the history held another key");
        if (expect_losers && (history_losses == 0 || history_ties == 0))
            fail($sformatf("%0d compares lost on the history's key alone, %0d of them ties", history_losses,
                           history_ties));

        if (expect_reuse && earlier_word_skips == 0)
            fail("no skip of a word that an earlier line of the half wrote");
        if (expect_swept && swept_word_skips == 0)
            fail("no skip of a word written before the sweep in its line");

        // the drains must have met written and unwritten groups
        $display("FIGURE drain_port_reads %0d drain_empty_reads %0d", drain_port_reads, drain_empty_reads);
        if (pattern == GROUPS && (drain_port_reads == 0 || drain_empty_reads == 0))
            fail("the drains did not meet both written and unwritten groups");

        if (dut.sram.macro.conflicts != 0)
            fail("read and write in one access");
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
