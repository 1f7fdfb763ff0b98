// Reference model of Nassau-ULC, written from the specification
package ulc_model_pkg;

  // Equal to the slice's default. The bench derives every depth-dependent case from it.
  localparam int WINDOW_DEPTH = 12;
  localparam int SLICES = 6;
  localparam int STREAMS = 8;
  localparam int PORTS = 6;

  // Pipeline offsets in core cycles
  localparam int ACCEPT_TO_COMPARE = 6;
  localparam int COMPARE_TO_PORT = 4;

  // A list that completed this few cycles before its first head may still be
  // in the loader pipeline of the block, so such a head is not timed.
  localparam int READY_MARGIN = 24;

  localparam int BANK_FREE = 0;
  localparam int BANK_LOADING = 1;
  localparam int BANK_READY = 2;

  localparam int FLAG_NO_HEADER = 0;
  localparam int FLAG_FORMAT = 1;
  localparam int FLAG_ORDER = 2;
  localparam int FLAG_OVERFLOW = 3;
  localparam int FLAG_NO_TARGET = 4;
  localparam int FLAG_TRUNCATED = 5;

  // Error log, kept in a class so that callers stay small
  class ulc_log;
    static int error_count = 0;
    static int error_limit = 20;
    static bit trace = 0;

    static function void error(string text);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR: %s", text);
    endfunction
  endclass

  function automatic void model_error(string text);
    ulc_log::error(text);
  endfunction

  typedef struct {
    int start_prb;
    int end_prb;
    int beam;
    int section;
    int mask;
  } entry_t;

  typedef struct {
    bit [95:0] raw;
    int serial;
    int port;
    int slice;
    int stream;
    bit [21:0] ident;
    int symbol;
    int section;
    int start_prb;
    int end_prb;
    int beam;
    int accept;
    int arrive;
  } desc_t;

  // Identity order: frame with wrap, then subframe, slot and symbol
  function automatic bit ident_older(bit [21:0] a, bit [21:0] b);
    int difference;
    if (a[21:14] != b[21:14]) begin
      difference = (int'(b[21:14]) - int'(a[21:14])) & 255;
      return difference >= 1 && difference <= 127;
    end
    return a[13:0] < b[13:0];
  endfunction

  function automatic string ident_text(bit [21:0] ident);
    return $sformatf("%0d.%0d.%0d.%0d", ident[21:14], ident[13:10], ident[9:4], ident[3:0]);
  endfunction

  function automatic bit overlaps(entry_t entry, desc_t head);
    return entry.start_prb <= head.end_prb && entry.end_prb >= head.start_prb &&
           entry.beam == head.beam && entry.mask[head.symbol];
  endfunction

  function automatic bit [63:0] command_word(entry_t entry, desc_t head);
    int first;
    int last;
    bit [63:0] word;
    first = entry.start_prb > head.start_prb ? entry.start_prb : head.start_prb;
    last = entry.end_prb < head.end_prb ? entry.end_prb : head.end_prb;
    word = '0;
    word[57:46] = head.section[11:0];
    word[45:34] = entry.section[11:0];
    word[33:25] = first[8:0];
    word[24:16] = 9'(last - first + 1);
    word[15:7] = 9'(first - head.start_prb);
    word[6:4] = head.stream[2:0];
    word[3:0] = head.symbol[3:0];
    return word;
  endfunction

  function automatic string command_text(bit [63:0] word);
    return $sformatf("sec=%0d cp=%0d first=%0d num=%0d off=%0d stream=%0d sym=%0d",
                     word[57:46], word[45:34], word[33:25], word[24:16], word[15:7],
                     word[6:4], word[3:0]);
  endfunction

  // Expected command, shared by the slice model and the checker
  class ulc_command;
    bit [63:0] data;
    int slice;
    int serial;
    int list_index;
    int accept;
    bit first;
    int low;
    int high;
    int due;
    bit latency_check;
    int seen;

    function new(bit [63:0] data, int slice, int serial, int list_index, int accept);
      this.data = data;
      this.slice = slice;
      this.serial = serial;
      this.list_index = list_index;
      this.accept = accept;
      first = 0;
      low = -1;
      high = -1;
      due = -1;
      latency_check = 0;
      seen = -1;
    endfunction
  endclass

  class ulc_bank;
    int state;
    bit [21:0] tag;
    entry_t list[$];
    int ready_at;
    int window[$];
    int frontier;
    bit seen[STREAMS];
    int current_start[STREAMS];
    int behind[STREAMS];
    bit moved_on[STREAMS];
    bit departed_valid;
    int departed_end;
    int timer;

    function new();
      free();
    endfunction

    function void free();
      state = BANK_FREE;
      tag = '0;
      list.delete();
      window.delete();
      frontier = 0;
      ready_at = 0;
      departed_valid = 0;
      departed_end = 0;
      timer = 0;
      for (int s = 0; s < STREAMS; s++) begin
        seen[s] = 0;
        current_start[s] = 0;
        behind[s] = 0;
        moved_on[s] = 0;
      end
    endfunction

    function void start_load(bit [21:0] ident);
      free();
      state = BANK_LOADING;
      tag = ident;
    endfunction

    // The window and prefetch queue are filled from the load data
    function void make_ready(int cycle);
      state = BANK_READY;
      ready_at = cycle;
      window.delete();
      frontier = 0;
      while (frontier < list.size() && frontier < WINDOW_DEPTH) begin
        window.push_back(frontier);
        frontier++;
      end
    endfunction

    function int low_water();
      int mark;
      bit any;
      any = 0;
      mark = 0;
      for (int s = 0; s < STREAMS; s++)
        if (seen[s] && (!any || current_start[s] < mark)) begin
          mark = current_start[s];
          any = 1;
        end
      return mark;
    endfunction

    // A head at this bank keeps every entry that does not end before its start,
    // even in its first cycle, when the mark does not yet hold that start
    function int departable(int head_start = -1);
      int mark;
      mark = low_water();
      foreach (window[position])
        if (list[window[position]].end_prb < mark &&
            (head_start < 0 || list[window[position]].end_prb < head_start))
          return position;
      return -1;
    endfunction

    function bit in_window(int index);
      foreach (window[position])
        if (window[position] == index)
          return 1;
      return 0;
    endfunction

    // Window holds list indices j to F - 1 with no gap
    function bit unbroken();
      int size;
      size = window.size();
      if (size == 0)
        return 1;
      return window[size - 1] == frontier - 1 && window[size - 1] - window[0] == size - 1;
    endfunction

    function bit needs_beyond(desc_t head);
      return frontier < list.size() && list[frontier].start_prb <= head.end_prb;
    endfunction

    // Departure and advance at the end of a cycle without a walk
    function void background(int head_start = -1);
      int position;
      bit advance;
      if (state != BANK_READY)
        return;
      position = departable(head_start);
      advance = window.size() < WINDOW_DEPTH && frontier < list.size();
      if (position >= 0) begin
        if (!departed_valid || list[window[position]].end_prb > departed_end)
          departed_end = list[window[position]].end_prb;
        departed_valid = 1;
        window.delete(position);
      end
      if (advance) begin
        window.push_back(frontier);
        frontier++;
      end
    endfunction

    function int state_code();
      return state;
    endfunction
  endclass

  localparam int PHASE_BANK = 0;
  localparam int PHASE_SERVE = 1;
  localparam int PHASE_BEHIND = 2;
  localparam int PHASE_SIDE = 3;

  class ulc_slice_model;
    int index;
    ulc_bank bank[2];
    desc_t arrivals[$];
    ulc_command expected[$];

    // free mode: descriptors kept per port, the order between ports taken from the commands
    bit free_mode;
    // sized to a power of two for Verilator, as the bench's ingress queues
    desc_t by_port[8][$];
    ulc_command current[$];

    // head state
    bit head_valid;
    desc_t head;
    int phase;
    int head_bank;
    int span_start;
    int list_wait;
    bit waited;
    bit marked;
    bit behind_pending;
    // A window with gaps is served by the walk, to keep commands in list order
    bit walk_takes_window;
    int walk_left;
    bit timed_head;
    bit exact_head;
    bit served[int];
    ulc_command head_commands[int];
    bit pending_track;
    int pending_stream;
    int pending_start;

    // timing state of the model against the block
    bit timing_ok;
    int quiet_cycles;
    bit stall_seen;

    // last head, for tests that check costs
    int last_serial;
    int last_cost;
    int costs[int];
    int cost_of_section[int];
    int here_bank;
    bit fits[int];
    int walked[int];

    // configuration
    int stream_enable;
    int release_timeout;

    // counters
    longint desc_count;
    longint cmd_count;
    longint drop_stale;
    longint drop_no_list;
    longint order_errors;
    longint walk_entries;
    longint timeout_releases;

    bit [21:0] newest;
    bit newest_valid;
    int now;

    function new(int index);
      this.index = index;
      bank[0] = new();
      bank[1] = new();
      free_mode = 0;
      reset_all();
    endfunction

    function void reset_state();
      bank[0].free();
      bank[1].free();
      arrivals.delete();
      expected.delete();
      current.delete();
      for (int p = 0; p < PORTS; p++)
        by_port[p].delete();
      head_valid = 0;
      pending_track = 0;
      timing_ok = 0;
      quiet_cycles = 0;
      stall_seen = 0;
      newest_valid = 0;
      newest = '0;
    endfunction

    // BIST: lists and windows lost, descriptors that came in after the run kept
    function void bist_reset();
      bank[0].free();
      bank[1].free();
      head_valid = 0;
      pending_track = 0;
      timing_ok = 0;
      quiet_cycles = 0;
      newest_valid = 0;
    endfunction

    function void reset_all();
      reset_state();
      stream_enable = 8'hFF;
      release_timeout = 4096;
      clear_counters();
    endfunction

    function void clear_counters();
      desc_count = 0;
      cmd_count = 0;
      drop_stale = 0;
      drop_no_list = 0;
      order_errors = 0;
      walk_entries = 0;
      timeout_releases = 0;
    endfunction

    function int timeout_cycles();
      return release_timeout == 0 ? 1 : release_timeout;
    endfunction

    function bit has_free_bank();
      return bank[0].state == BANK_FREE || bank[1].state == BANK_FREE;
    endfunction

    function int free_bank();
      return bank[0].state == BANK_FREE ? 0 : 1;
    endfunction

    function bit idle();
      return !head_valid && arrivals.size() == 0 && current.size() == 0 && expected.size() == 0;
    endfunction

    function void arrive(desc_t item);
      if (free_mode)
        by_port[item.port].push_back(item);
      else
        arrivals.push_back(item);
    endfunction

    function void note_newest(bit [21:0] ident);
      if (!newest_valid || ident_older(newest, ident)) begin
        newest = ident;
        newest_valid = 1;
      end
    endfunction

    // Release rules. A bank stays held while the head or the descriptor behind it
    // is matched to it.
    function bit release_held(int b);
      if (head_valid && phase != PHASE_BANK && head_bank == b)
        return 1;
      return !free_mode && !(head_valid && phase == PHASE_BANK) && arrivals.size() > 0 &&
             arrivals[0].arrive <= now + 1 && arrivals[0].ident == bank[b].tag;
    endfunction

    function void check_moved_on();
      for (int b = 0; b < 2; b++)
        if (bank[b].state == BANK_READY && !release_held(b)) begin
          bit done;
          done = 1;
          for (int s = 0; s < STREAMS; s++)
            if (stream_enable[s] && !bank[b].moved_on[s])
              done = 0;
          if (done)
            release_bank(b, 0);
        end
    endfunction

    function void release_bank(int b, bit by_timer);
      if (head_valid && phase != PHASE_BANK && head_bank == b)
        model_error($sformatf("model: slice %0d bank %0d released while its head is served", index, b));
      if (by_timer)
        timeout_releases++;
      bank[b].free();
    endfunction

    function void mark_moved_on(desc_t item);
      for (int b = 0; b < 2; b++)
        if (bank[b].state != BANK_FREE && ident_older(bank[b].tag, item.ident))
          bank[b].moved_on[item.stream] = 1;
      check_moved_on();
    endfunction

    // A stream whose oldest descriptor not yet past the head is newer than a tag
    // has moved on past it, wherever that descriptor waits. The model counts a
    // descriptor from its acceptance and across ports, and the block only once it
    // is in a queue and never across queues, so tests keep within those limits.
    function void mark_behind();
      bit [21:0] oldest[STREAMS];
      bit found[STREAMS];
      if (bank[0].state == BANK_FREE && bank[1].state == BANK_FREE)
        return;
      for (int s = 0; s < STREAMS; s++)
        found[s] = 0;
      if (head_valid)
        found[head.stream] = 1;
      if (free_mode) begin
        for (int p = 0; p < PORTS; p++)
          foreach (by_port[p][i])
            if (!found[by_port[p][i].stream] || ident_older(by_port[p][i].ident, oldest[by_port[p][i].stream])) begin
              oldest[by_port[p][i].stream] = by_port[p][i].ident;
              found[by_port[p][i].stream] = 1;
            end
      end else begin
        foreach (arrivals[i])
          if (!found[arrivals[i].stream]) begin
            oldest[arrivals[i].stream] = arrivals[i].ident;
            found[arrivals[i].stream] = 1;
          end
      end
      if (head_valid)
        found[head.stream] = 0;
      for (int s = 0; s < STREAMS; s++)
        if (found[s])
          for (int b = 0; b < 2; b++)
            if (bank[b].state != BANK_FREE && ident_older(bank[b].tag, oldest[s]))
              bank[b].moved_on[s] = 1;
      check_moved_on();
    endfunction

    function void tick_timers();
      for (int b = 0; b < 2; b++)
        if (bank[b].state == BANK_READY && newest_valid && ident_older(bank[b].tag, newest)) begin
          if (bank[b].timer < timeout_cycles())
            bank[b].timer++;
          if (bank[b].timer >= timeout_cycles() && !release_held(b))
            release_bank(b, 1);
        end
    endfunction

    // Commands of one head in list order
    function void build_commands(int b);
      ulc_command command;
      bit [63:0] word;
      head_commands.delete();
      served.delete();
      foreach (bank[b].list[i])
        if (overlaps(bank[b].list[i], head)) begin
          // The word is built first, because Verilator 5.046 passes 0 for a function call
          // given straight to new().
          word = command_word(bank[b].list[i], head);
          command = new(word, index, head.serial, i, head.accept);
          head_commands[i] = command;
        end
    endfunction

    // Issue order: behind walk, then window, then entries beyond the window
    function void queue_commands(int b);
      int order[$];
      bit taken[int];
      bit first;
      if (behind_pending)
        foreach (head_commands[i])
          if (i >= bank[b].behind[head.stream] && i < bank[b].frontier &&
              (!bank[b].in_window(i) || walk_takes_window)) begin
            order.push_back(i);
            taken[i] = 1;
          end
      foreach (head_commands[i])
        if (!taken.exists(i) && bank[b].in_window(i)) begin
          order.push_back(i);
          taken[i] = 1;
        end
      foreach (head_commands[i])
        if (!taken.exists(i))
          order.push_back(i);
      first = 1;
      foreach (order[position]) begin
        head_commands[order[position]].first = first;
        if (timed_head)
          head_commands[order[position]].low = span_start + COMPARE_TO_PORT;
        expected.push_back(head_commands[order[position]]);
        first = 0;
      end
    endfunction

    function void issue(int list_index, int cycle);
      served[list_index] = 1;
      if (timed_head && exact_head && head_commands.exists(list_index))
        head_commands[list_index].due = cycle + COMPARE_TO_PORT;
    endfunction

    function int unserved_in_window(int b, output int first_index);
      int count;
      count = 0;
      first_index = -1;
      foreach (bank[b].window[position]) begin
        int i;
        i = bank[b].window[position];
        if (overlaps(bank[b].list[i], head) && !served.exists(i)) begin
          if (count == 0)
            first_index = i;
          count++;
        end
      end
      return count;
    endfunction

    function void retire(int cycle);
      int cost;
      cost = cycle - span_start + 1;
      foreach (head_commands[i]) begin
        if (timed_head) begin
          head_commands[i].high = cycle + COMPARE_TO_PORT;
          if (head_commands[i].seen >= 0 && head_commands[i].seen > head_commands[i].high)
            model_error($sformatf("slice %0d descriptor %0d: command at cycle %0d after its span ended at %0d",
                                  index, head.serial, head_commands[i].seen, head_commands[i].high));
        end
      end
      cmd_count += head_commands.num();
      desc_count++;
      last_serial = head.serial;
      last_cost = cost;
      costs[head.serial] = timed_head ? cost : -1;
      cost_of_section[head.section] = timed_head ? cost : -1;
      head_valid = 0;
    endfunction

    function void drop(int cycle, bit stale);
      if (stale)
        drop_stale++;
      else
        drop_no_list++;
      desc_count++;
      costs[head.serial] = -1;
      cost_of_section[head.section] = -1;
      head_valid = 0;
      timing_ok = 0;
    endfunction

    // First cycle against a ready bank
    function void match(int b, int cycle);
      bit all_in;
      head_bank = b;
      if (waited || cycle < bank[b].ready_at + READY_MARGIN)
        timing_ok = 0;
      timed_head = timing_ok;
      span_start = cycle;

      if (bank[b].seen[head.stream] && head.start_prb < bank[b].current_start[head.stream]) begin
        order_errors++;
        bank[b].behind[head.stream] = 0;
      end
      pending_track = 1;
      pending_stream = head.stream;
      pending_start = head.start_prb;

      behind_pending = bank[b].departed_valid && head.start_prb <= bank[b].departed_end;
      walk_takes_window = behind_pending && !bank[b].unbroken();
      build_commands(b);

      all_in = 1;
      foreach (head_commands[i])
        if (!bank[b].in_window(i))
          all_in = 0;
      fits[head.serial] = all_in && !bank[b].needs_beyond(head) && !behind_pending;
      walked[head.serial] = 0;
      exact_head = 1;

      if (timed_head && fits[head.serial] && head_commands.num() > 0 &&
          cycle == head.accept + ACCEPT_TO_COMPARE)
        foreach (head_commands[i]) begin
          head_commands[i].latency_check = 1;
          break;
        end

      queue_commands(b);
      phase = PHASE_SERVE;
    endfunction

    function void serve(int cycle);
      int b;
      int first_index;
      int remaining;
      bit beyond;
      b = head_bank;

      // Behind walk first: two cycles to start, then one entry per cycle
      if (behind_pending) begin
        int i;
        int count;
        bit front;
        behind_pending = 0;
        i = bank[b].behind[head.stream];
        count = 0;
        front = 1;
        while (i < bank[b].frontier && bank[b].list[i].start_prb <= head.end_prb) begin
          if (front && bank[b].list[i].end_prb < head.start_prb)
            bank[b].behind[head.stream] = i + 1;
          else
            front = 0;
          if ((!bank[b].in_window(i) || walk_takes_window) && overlaps(bank[b].list[i], head)) begin
            served[i] = 1;
            if (timed_head && head_commands.exists(i))
              head_commands[i].due = cycle + 2 + count + COMPARE_TO_PORT;
          end
          count++;
          i++;
        end
        walk_entries += count;
        walked[head.serial] += count;
        walk_left = 1 + count;
        phase = PHASE_BEHIND;
        return;
      end

      remaining = unserved_in_window(b, first_index);
      if (remaining > 0) begin
        issue(first_index, cycle);
        remaining--;
      end
      beyond = bank[b].needs_beyond(head);

      if (remaining == 0 && !beyond) begin
        retire(cycle);
      end else if (remaining == 0) begin
        if (bank[b].window.size() < WINDOW_DEPTH || bank[b].departable(head.start_prb) >= 0) begin
          // wait for the background moves
        end else begin
          int i;
          int count;
          i = bank[b].frontier;
          count = 0;
          while (i < bank[b].list.size() && bank[b].list[i].start_prb <= head.end_prb) begin
            if (overlaps(bank[b].list[i], head))
              served[i] = 1;
            count++;
            i++;
          end
          walk_entries += count;
          walked[head.serial] += count;
          walk_left = count;
          phase = PHASE_SIDE;
        end
      end
    endfunction

    function void head_cycle(int cycle, output int walking);
      int matched;
      bit older;
      walking = -1;
      here_bank = -1;

      if (phase == PHASE_BANK) begin
        if (!marked) begin
          marked = 1;
          mark_moved_on(head);
        end
        matched = -1;
        older = 0;
        for (int b = 0; b < 2; b++)
          if (bank[b].state != BANK_FREE) begin
            if (bank[b].tag == head.ident)
              matched = b;
            else if (ident_older(head.ident, bank[b].tag))
              older = 1;
          end
        if (matched >= 0 && bank[matched].state == BANK_READY) begin
          match(matched, cycle);
        end else if (matched >= 0) begin
          waited = 1;
          timing_ok = 0;
          return;
        end else if (older) begin
          drop(cycle, 1);
          return;
        end else begin
          waited = 1;
          timing_ok = 0;
          list_wait++;
          if (list_wait >= timeout_cycles())
            drop(cycle, 0);
          return;
        end
      end

      here_bank = head_bank;
      if (phase == PHASE_SERVE) begin
        serve(cycle);
        if (phase == PHASE_BEHIND)
          walking = head_bank;
        return;
      end

      walking = head_bank;
      walk_left--;
      if (walk_left == 0) begin
        if (phase == PHASE_SIDE)
          retire(cycle);
        else
          phase = PHASE_SERVE;
      end
    endfunction

    function void step(int cycle);
      int walking;
      walking = -1;
      here_bank = -1;
      now = cycle;

      if (!free_mode) begin
        if (!head_valid && arrivals.size() > 0 && arrivals[0].arrive <= cycle) begin
          head = arrivals.pop_front();
          head_valid = 1;
          phase = PHASE_BANK;
          list_wait = 0;
          waited = 0;
          marked = 0;
        end
        if (head_valid)
          head_cycle(cycle, walking);
      end

      for (int b = 0; b < 2; b++)
        if (b != walking)
          bank[b].background(b == here_bank ? head.start_prb : -1);

      if (pending_track) begin
        pending_track = 0;
        bank[head_bank].seen[pending_stream] = 1;
        bank[head_bank].current_start[pending_stream] = pending_start;
      end

      mark_behind();
      tick_timers();

      // The model times the slice again after a quiet spell with nothing owed
      if (!free_mode) begin
        if (idle() && !stall_seen)
          quiet_cycles++;
        else
          quiet_cycles = 0;
        stall_seen = 0;
        if (quiet_cycles >= 32)
          timing_ok = 1;
      end
    endfunction

    // While cmd_ready is low the block's windows keep moving in the background, so
    // an untimed slice can run ahead of the model. The model then steps that slice
    // alone until the command is known.
    function void catch_up(int cycle);
      for (int i = 0; i < 64 && expected.size() == 0 && !timing_ok && (head_valid || arrivals.size() > 0); i++)
        step(cycle);
    endfunction

    // Free mode: a head is taken when its first command is seen
    function bit take_head(bit [63:0] word, int cycle);
      for (int p = 0; p < PORTS; p++)
        if (by_port[p].size() > 0) begin
          int matched;
          desc_t item;
          item = by_port[p][0];
          matched = -1;
          for (int b = 0; b < 2; b++)
            if (bank[b].state == BANK_READY && bank[b].tag == item.ident)
              matched = b;
          if (matched >= 0) begin
            head = item;
            build_commands(matched);
            foreach (head_commands[i]) begin
              if (head_commands[i].data == word) begin
                void'(by_port[p].pop_front());
                head_valid = 1;
                marked = 1;
                mark_moved_on(head);
                head_bank = matched;
                if (bank[matched].seen[head.stream] &&
                    head.start_prb < bank[matched].current_start[head.stream])
                  order_errors++;
                bank[matched].seen[head.stream] = 1;
                bank[matched].current_start[head.stream] = head.start_prb;
                foreach (head_commands[j])
                  current.push_back(head_commands[j]);
                cmd_count += head_commands.num();
                desc_count++;
                head_valid = 0;
                return 1;
              end
              break;
            end
          end
        end
      return 0;
    endfunction

    function int pending_descriptors();
      int count;
      count = arrivals.size() + (head_valid ? 1 : 0);
      for (int p = 0; p < PORTS; p++)
        count += by_port[p].size();
      return count;
    endfunction

    function int bank_status();
      return bank[0].state | (bank[1].state << 2);
    endfunction
  endclass

  // Top level: steering, loader, registers and the six slices
  class ulc_model;
    // sized to a power of two for Verilator, as the bench's ingress queues
    ulc_slice_model slice[8];

    bit [8:0] steer[32];
    bit [5:0] cell_mask[16];
    int steer_shift;

    longint ing_drop_steer;
    longint ing_drop_format;
    longint cp_drop;
    bit [5:0] load_status;

    // loader
    bit [63:0] load_queue[$];
    bit loader_frozen;
    bit list_open;
    bit list_dropped;
    bit discard;
    bit [5:0] targets;
    int target_bank[SLICES];
    int entry_count;
    int previous_start;

    int serial;
    bit [21:0] newest;
    bit newest_valid;

    // Descriptors of this key are held for the bench, which settles their slice
    // from the commands while a steering write lands
    int divert_key;
    desc_t diverted[$];

    function new();
      divert_key = -1;
      for (int s = 0; s < 8; s++)
        slice[s] = new(s);
      reset_all();
      discard = 0;
    endfunction

    function void reset_all();
      foreach (steer[k])
        steer[k] = '0;
      foreach (cell_mask[c])
        cell_mask[c] = '0;
      steer_shift = 0;
      ing_drop_steer = 0;
      ing_drop_format = 0;
      cp_drop = 0;
      load_status = '0;
      load_queue.delete();
      loader_frozen = 0;
      list_open = 0;
      list_dropped = 0;
      discard = 1;
      newest_valid = 0;
      for (int s = 0; s < SLICES; s++)
        slice[s].reset_all();
    endfunction

    // Core reset: every table, list and counter returns to reset
    function void core_reset();
      reset_all();
    endfunction

    // BIST start: the ports close, an open list is closed at once and the loader
    // takes nothing more. Requests it still holds are lost with the lists.
    function void bist_begin(int cycle);
      if (list_open)
        close_list(cycle);
      loader_frozen = 1;
    endfunction

    function void bist_reset();
      load_queue.delete();
      loader_frozen = 0;
      list_open = 0;
      list_dropped = 0;
      discard = 1;
      newest_valid = 0;
      for (int s = 0; s < SLICES; s++)
        slice[s].bist_reset();
    endfunction

    function void clear_counters();
      ing_drop_steer = 0;
      ing_drop_format = 0;
      cp_drop = 0;
      for (int s = 0; s < SLICES; s++)
        slice[s].clear_counters();
    endfunction

    function desc_t decode(bit [95:0] raw);
      desc_t item;
      int last;
      item.raw = raw;
      item.ident = raw[95:74];
      item.symbol = raw[77:74];
      item.section = raw[57:46];
      item.start_prb = raw[45:37];
      last = int'(raw[45:37]) + int'(raw[36:28]) - 1;
      item.end_prb = last > 511 ? 511 : last;
      item.beam = raw[27:13];
      return item;
    endfunction

    // A descriptor accepted at an ingress port
    function void ingress(int port, bit [95:0] raw, int cycle);
      desc_t item;
      bit [8:0] entry;
      int key;
      item = decode(raw);
      item.port = port;
      item.accept = cycle;
      item.arrive = cycle + ACCEPT_TO_COMPARE;
      item.serial = serial++;

      if (raw[36:28] == 0 || raw[77:74] > 13) begin
        ing_drop_format++;
        return;
      end

      if (!newest_valid || ident_older(newest, item.ident)) begin
        newest = item.ident;
        newest_valid = 1;
      end
      for (int s = 0; s < SLICES; s++)
        slice[s].note_newest(item.ident);

      key = int'(raw[73:58] >> steer_shift) & 31;
      if (key == divert_key) begin
        diverted.push_back(item);
        return;
      end
      entry = steer[key];
      if (!entry[8] || entry[6:4] > 5) begin
        ing_drop_steer++;
        return;
      end
      item.slice = entry[6:4];
      item.stream = entry[2:0];
      if (ulc_log::trace)
        $display("%0d: accept port %0d serial %0d slice %0d stream %0d %s sec %0d prb %0d-%0d beam %0h",
                 cycle, port, item.serial, item.slice, item.stream, ident_text(item.ident), item.section,
                 item.start_prb, item.end_prb, item.beam);
      slice[item.slice].arrive(item);
    endfunction

    function void cplane(bit [63:0] word);
      load_queue.push_back(word);
    endfunction

    function void set_flag(int flag);
      load_status[flag] = 1;
    endfunction

    function void close_list(int cycle);
      for (int s = 0; s < SLICES; s++)
        if (targets[s])
          slice[s].bank[target_bank[s]].make_ready(cycle + 1);
      list_open = 0;
    endfunction

    // One load word per cycle, as on the load bus
    function void load_step(int cycle);
      bit [63:0] word;
      if (load_queue.size() == 0 || loader_frozen)
        return;
      word = load_queue[0];

      if (word[63]) begin
        bit [5:0] mask;
        if (list_open) begin
          set_flag(FLAG_TRUNCATED);
          close_list(cycle);
          return;
        end
        discard = 0;
        list_dropped = 0;
        mask = cell_mask[word[40:37]];
        if (mask == 0) begin
          set_flag(FLAG_NO_TARGET);
          list_dropped = 1;
          void'(load_queue.pop_front());
          return;
        end
        for (int s = 0; s < SLICES; s++)
          if (mask[s] && !slice[s].has_free_bank())
            return;
        targets = mask;
        for (int s = 0; s < SLICES; s++)
          if (mask[s]) begin
            target_bank[s] = slice[s].free_bank();
            slice[s].bank[target_bank[s]].start_load(word[62:41]);
          end
        void'(load_queue.pop_front());
        entry_count = 0;
        previous_start = -1;
        list_open = 1;
        if (word[36])
          close_list(cycle);
        return;
      end

      void'(load_queue.pop_front());
      if (discard)
        return;
      if (!list_open) begin
        if (!list_dropped)
          set_flag(FLAG_NO_HEADER);
        cp_drop++;
        return;
      end
      if (word[0]) begin
        close_list(cycle);
        return;
      end
      if (word[52:44] < word[61:53]) begin
        set_flag(FLAG_FORMAT);
        cp_drop++;
        return;
      end
      if (int'(word[61:53]) < previous_start) begin
        set_flag(FLAG_ORDER);
        cp_drop++;
        return;
      end
      if (entry_count >= 256) begin
        set_flag(FLAG_OVERFLOW);
        cp_drop++;
        return;
      end
      begin
        entry_t entry;
        entry.start_prb = word[61:53];
        entry.end_prb = word[52:44];
        entry.beam = word[43:29];
        entry.section = word[28:17];
        entry.mask = word[16:3];
        for (int s = 0; s < SLICES; s++)
          if (targets[s])
            slice[s].bank[target_bank[s]].list.push_back(entry);
      end
      entry_count++;
      previous_start = word[61:53];
      if (word[62])
        close_list(cycle);
    endfunction

    // Catch up with the loader, used when heads are taken out of time
    function void load_flush(int cycle);
      int size;
      do begin
        size = load_queue.size();
        load_step(cycle);
      end while (load_queue.size() != size && load_queue.size() > 0);
    endfunction

    function void step(int cycle);
      load_step(cycle);
      for (int s = 0; s < SLICES; s++)
        slice[s].step(cycle);
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        count += slice[s].pending_descriptors() + slice[s].expected.size() + slice[s].current.size();
      return count;
    endfunction
  endclass

endpackage
