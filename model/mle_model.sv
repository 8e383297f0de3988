package mle_model_pkg;

  // RECORDS

  typedef struct packed {
    bit [31:0] length;
    bit [31:0] source;
    bit [63:0] match_bits;
  } header_t;

  typedef struct {
    bit [63:0] match_bits;
    bit [63:0] ignore_bits;
    bit [31:0] source;
    bit        any_source;
    bit [31:0] offset;
    bit [31:0] length;
    bit [15:0] min_free;
    bit        use_once;
    bit        local_managed;
    bit        overflow;                 // list, 0 priority and 1 overflow
    bit [39:0] buffer;
    bit [23:0] tag;
    bit [7:0]  handle;
    bit        handle_known;
    int        id;                       // APPEND number in the bench
  } entry_t;

  // One APPEND between its COMMAND write and the header that first sees it
  typedef struct {
    entry_t  entry;
    bit      done;                       // OK seen in COMMAND_STATUS
    realtime done_time;
    realtime issue_time;                 // ahead of the COMMAND write
  } append_t;

  // Bounds taken at the COMMAND write of an APPEND
  typedef struct {
    int      hi_count[2];
    int      recent_count[2];
  } append_bounds_t;

  typedef struct {
    header_t header;
    realtime accept_time;
  } accepted_t;

  typedef struct {
    int      hi_count[2];
    int      hi_handles;
    int      hi_segments;
    longint  seq;                        // headers accepted before the counts were seen
    int      last_id;                    // last APPEND issued before the READ_COUNTS
    int      late_unlinks;               // entries up to last_id unlinked by results taken after the counts
    bit [31:0] counts;
    bit [31:0] free;
  } counts_check_t;

  localparam int CODE_OK        = 0;
  localparam int CODE_NO_HANDLE = 1;
  localparam int CODE_LIST_FULL = 2;
  localparam int CODE_ABORTED   = 3;

  // The TAP's MBIST_STATUS shows a change of the core's MBIST status in
  // every capture this many tck cycles after it
  localparam int TAP_STATUS_TCK = 3;

  // Last clk edge by which hdr_ready must be seen high after rst_n rises.
  // test_mode bypasses the synchronizer, which saves two edges.
  localparam int READY_RELEASE_EDGES      = 8;
  localparam int READY_RELEASE_EDGES_TEST = 6;

  class mle_model;

    entry_t         lists[2][$];
    append_t        pending[$];
    append_bounds_t bounds[int];
    bit             seen[int];           // APPEND ids that a header has seen
    bit [7:0]       handle_of[int];      // handles learned from results
    bit             open_ids[int];       // APPEND ids with no outcome yet
    bit             voided[int];         // APPEND ids cut short by a core reset or MBIST
    accepted_t      accepted[$];
    counts_check_t  counts_checks[$];
    realtime        unlink_time[2][$];   // unlinking results, kept for the recent window
    realtime        window;              // how long after its result an unlinked entry can still be counted
    int             last_issued;         // id of the last APPEND issued
    bit             mbist_running;       // started, and no result has shown its end yet
    realtime        mbist_busy_time;     // last time STATUS showed MBIST busy
    longint         accepted_total;
    longint         answered_total;
    int             matched_total;
    int             unlinked_total;
    string          message;

    function new(realtime window);
      this.window = window;
      clear();
    endfunction

    // The core reset empties the lists, and headers not yet answered are
    // dropped.
    function void clear();
      empty_lists();
      mbist_running = 0;
      accepted.delete();
      accepted_total = 0;
      answered_total = 0;
    endfunction

    function void empty_lists();
      for (int l = 0; l < 2; l++) begin
        lists[l].delete();
        unlink_time[l].delete();
      end
      foreach (open_ids[id])
        voided[id] = 1;
      open_ids.delete();
      pending.delete();
      counts_checks.delete();
    endfunction

    // MBIST empties the lists once every header accepted before its start
    // has been answered. Headers accepted after its end can be answered
    // before the bench sees it done, so a result of no match that the lists
    // cannot explain marks the end, for a header accepted after MBIST was
    // last seen busy. STATUS lags the core by its synchronizer, hence 24 ns.
    function void mbist_started(realtime start_time);
      mbist_running = 1;
      mbist_busy_time = start_time;
    endfunction

    function bit mbist_done(realtime start_time);
      foreach (accepted[i])
        if (accepted[i].accept_time < start_time) begin
          message = "a header accepted before the MBIST start is unanswered at MBIST done";
          return 0;
        end
      if (mbist_running)
        empty_lists();
      mbist_running = 0;
      return 1;
    endfunction

    // QUERIES

    function int count(int list);
      return lists[list].size();
    endfunction

    function int live_total();
      return lists[0].size() + lists[1].size();
    endfunction

    function int outstanding();
      return accepted.size();
    endfunction

    function int recent(int list, realtime now);
      while (unlink_time[list].size() > 0 && unlink_time[list][0] < now - window)
        void'(unlink_time[list].pop_front());
      return unlink_time[list].size();
    endfunction

    function int pending_in(int list, bit done_only);
      int n = 0;
      foreach (pending[i])
        if (pending[i].entry.overflow == list && !(done_only && !pending[i].done))
          n++;
      return n;
    endfunction

    // Entries of a list, with the pending appends known to be done, that
    // were issued up to a given APPEND
    function int count_upto(int list, int last_id);
      int n = 0;
      foreach (lists[list][i])
        if (lists[list][i].id <= last_id)
          n++;
      foreach (pending[i])
        if (pending[i].entry.overflow == list && pending[i].done && pending[i].entry.id <= last_id)
          n++;
      return n;
    endfunction

    function int pending_index(int id);
      foreach (pending[i])
        if (pending[i].entry.id == id)
          return i;
      return -1;
    endfunction

    function bit handle_live(bit [7:0] handle);
      for (int l = 0; l < 2; l++)
        foreach (lists[l][i])
          if (lists[l][i].handle_known && lists[l][i].handle == handle)
            return 1;
      foreach (pending[i])
        if (pending[i].entry.handle_known && pending[i].entry.handle == handle)
          return 1;
      return 0;
    endfunction

    static function int segments_of(int entries);
      return (entries + 15) / 16;
    endfunction

    // MATCHING

    static function bit entry_matches(entry_t e, header_t h);
      bit [32:0] end_byte;
      end_byte = {1'b0, e.offset} + {1'b0, h.length};
      if (((h.match_bits ^ e.match_bits) & ~e.ignore_bits) != 64'd0)
        return 0;
      if (!e.any_source && h.source != e.source)
        return 0;
      return end_byte <= {1'b0, e.length};
    endfunction

    static function bit unlinks(entry_t e, header_t h);
      bit [31:0] offset;
      if (e.use_once)
        return 1;
      if (!e.local_managed)
        return 0;
      offset = e.offset + h.length;
      return (e.length - offset) < {16'd0, e.min_free};
    endfunction

    static function bit [127:0] result_of(entry_t e, bit unlinked);
      bit [127:0] r;
      r = '0;
      r[0] = 1'b1;
      r[1] = e.overflow;
      r[2] = unlinked;
      r[15:8] = e.handle;
      r[39:16] = e.tag;
      r[103:64] = e.buffer + {8'd0, e.offset};
      return r;
    endfunction

    // First match over the lists with the first `seen_count` pending appends
    // at their tails. A position at or past the end of a list names a pending
    // append.
    function bit lookup(header_t h, int seen_count, output int list, output int position, output entry_t e);
      for (int l = 0; l < 2; l++) begin
        int tail = lists[l].size();
        foreach (lists[l][i])
          if (entry_matches(lists[l][i], h)) begin
            list = l;
            position = i;
            e = lists[l][i];
            return 1;
          end
        for (int p = 0; p < seen_count; p++)
          if (pending[p].entry.overflow == l) begin
            if (entry_matches(pending[p].entry, h)) begin
              list = l;
              position = tail;
              e = pending[p].entry;
              return 1;
            end
            tail++;
          end
      end
      return 0;
    endfunction

    function void commit_pending(int seen_count);
      repeat (seen_count) begin
        append_t p = pending.pop_front();
        lists[p.entry.overflow].push_back(p.entry);
        seen[p.entry.id] = 1;
      end
    endfunction

    // A done APPEND joins its list once no outstanding header was accepted
    // before it was seen done, since every later header must see it.
    function void commit_settled();
      while (pending.size() > 0 && pending[0].done
             && (accepted.size() == 0 || accepted[0].accept_time > pending[0].done_time))
        commit_pending(1);
    endfunction

    function void apply(header_t h, int list, int position, realtime now);
      entry_t e = lists[list][position];
      if (unlinks(e, h)) begin
        lists[list].delete(position);
        unlink_time[list].push_back(now);
        unlinked_total++;
        foreach (counts_checks[i])
          if (e.id <= counts_checks[i].last_id)
            counts_checks[i].late_unlinks++;
      end
      else if (e.local_managed) begin
        lists[list][position].offset = e.offset + h.length;
      end
    endfunction

    // HEADERS AND RESULTS

    function void accept(header_t h, realtime now);
      accepted_t a;
      a.header = h;
      a.accept_time = now;
      accepted.push_back(a);
      accepted_total++;
    endfunction

    // Checks one delivered result. Pending appends are taken in order, and
    // the fewest of them that explain the result are committed. A header
    // that sees an append sees every earlier one, because the register port
    // takes one command at a time, so each earlier APPEND was done before
    // the later one was written, in either list.
    function bit result(bit [127:0] observed, realtime now);
      accepted_t  a;
      int         forced;
      bit [127:0] expected;
      bit [127:0] first_expected;

      if (accepted.size() == 0) begin
        message = $sformatf("result %h with no header outstanding", observed);
        return 0;
      end
      a = accepted.pop_front();
      answered_total++;

      if (mbist_running && observed == 0 && a.accept_time > mbist_busy_time - 24.0) begin
        int     list;
        int     position;
        entry_t e;
        if (lookup(a.header, pending.size(), list, position, e)) begin
          empty_lists();
          mbist_running = 0;
          return check_counts();
        end
      end

      forced = 0;
      foreach (pending[i])
        if (pending[i].done && a.accept_time > pending[i].done_time)
          forced = i + 1;

      for (int seen_count = forced; seen_count <= pending.size(); seen_count++) begin
        int         list;
        int         position;
        entry_t     e;
        bit         found;
        bit [127:0] mask;
        found = lookup(a.header, seen_count, list, position, e);
        expected = found ? result_of(e, unlinks(e, a.header)) : '0;
        mask = '1;
        if (found && !e.handle_known)
          mask[15:8] = 8'd0;
        if (seen_count == forced)
          first_expected = expected;
        if ((observed & mask) == (expected & mask)) begin
          if (found && !e.handle_known && !learn_handle(list, position, observed[15:8]))
            return 0;
          commit_pending(seen_count);
          if (found) begin
            apply(a.header, list, position, now);
            matched_total++;
          end
          commit_settled();
          return check_counts();
        end
      end

      message = order_broken(a.header, observed);
      if (message != "")
        message = $sformatf("header %0d (match %h, accepted at %0t) took %s", answered_total - 1,
                            a.header.match_bits, a.accept_time, message);
      else
        message = $sformatf("header %0d (match %h source %h length %0d, accepted at %0t) expected %h, got %h%s",
                            answered_total - 1, a.header.match_bits, a.header.source, a.header.length,
                            a.accept_time, first_expected, observed, describe(a.header, forced));
      return 0;
    endfunction

    // Names a result that took a pending entry past a matching entry ahead
    // of it in list order that the header had to see, either one already in
    // its list or one whose APPEND was done before the taken entry's
    // COMMAND write. Returns "" for any other wrong result.
    function string order_broken(header_t h, bit [127:0] observed);
      foreach (pending[j]) begin
        entry_t     e = pending[j].entry;
        bit [127:0] mask = '1;
        if (!e.handle_known)
          mask[15:8] = 8'd0;
        if (entry_matches(e, h) && (observed & mask) == (result_of(e, unlinks(e, h)) & mask))
          for (int l = 0; l <= int'(e.overflow); l++) begin
            foreach (lists[l][i])
              if (entry_matches(lists[l][i], h))
                return order_text(e, lists[l][i], "already in its list");
            for (int i = 0; i < j; i++)
              if (pending[i].entry.overflow == l && pending[i].done && pending[i].done_time <= pending[j].issue_time
                  && entry_matches(pending[i].entry, h))
                return order_text(e, pending[i].entry, "done before that entry's COMMAND write");
          end
      end
      return "";
    endfunction

    static function string order_text(entry_t taken, entry_t skipped, string reason);
      string text;
      text = $sformatf("the list %0d entry of APPEND %0d (handle %0d) out of list order, ",
                       taken.overflow, taken.id, taken.handle);
      return {text, $sformatf("past the list %0d entry of APPEND %0d (handle %0d), %s, which was live and unseen",
                              skipped.overflow, skipped.id, skipped.handle, reason)};
    endfunction

    // Names the entry that the model expected, for failure messages
    function string describe(header_t h, int seen_count);
      int     list;
      int     position;
      entry_t e;
      if (!lookup(h, seen_count, list, position, e))
        return "";
      return $sformatf(" (entry of APPEND %0d at list %0d position %0d, %0d and %0d entries live, %0d pending)",
                       e.id, list, position, count(0), count(1), pending.size());
    endfunction

    function bit learn_handle(int list, int position, bit [7:0] handle);
      int p;
      if (handle_live(handle)) begin
        message = $sformatf("result names handle %0d, which another live entry holds", handle);
        return 0;
      end
      if (position < lists[list].size()) begin
        lists[list][position].handle = handle;
        lists[list][position].handle_known = 1;
        handle_of[lists[list][position].id] = handle;
        return 1;
      end
      p = lists[list].size();
      foreach (pending[i])
        if (pending[i].entry.overflow == list) begin
          if (p == position) begin
            pending[i].entry.handle = handle;
            pending[i].entry.handle_known = 1;
            handle_of[pending[i].entry.id] = handle;
            return 1;
          end
          p++;
        end
      return 0;
    endfunction

    // APPEND

    function void issue_append(entry_t e, realtime now);
      append_t        p;
      append_bounds_t b;
      p.entry = e;
      p.entry.handle_known = 0;
      p.done = 0;
      p.done_time = 0;
      p.issue_time = now;
      for (int l = 0; l < 2; l++) begin
        b.hi_count[l] = count(l) + pending_in(l, 0);
        b.recent_count[l] = recent(l, now);
      end
      bounds[e.id] = b;
      open_ids[e.id] = 1;
      last_issued = e.id;
      pending.push_back(p);
    endfunction

    // Takes the outcome of an APPEND. A refusal is accepted only where the
    // bounds allow it. NO_HANDLE needs the entries live at the write and the
    // pending ones to reach 256, because a handle is back in the pool once
    // the result that unlinked its entry has been taken. LIST_FULL needs the
    // same counts and those unlinked within the window to fill 16 segments
    // and the target list to be able to end on a full segment. When both
    // apply either code may come. OK is wrong where the entries still live
    // at the answer hold every handle, and, with no header outstanding and
    // nothing unlinked recently, where the segments are certainly used up.
    function bit append_done(int id, int code, bit [7:0] handle, realtime now);
      int  index;
      int  target;
      int  hi[2];
      int  lo[2];
      int  hi_handles;
      int  hi_segments;
      int  lo_segments;
      bit  can_run_out;
      bit  can_fill;
      bit  must_fill;
      bit  must_run_out;

      // The lists were emptied after the write, so no outcome changes anything.
      if (voided.exists(id))
        return 1;
      open_ids.delete(id);

      index = pending_index(id);
      if (index < 0 && !seen.exists(id)) begin
        message = $sformatf("outcome of APPEND %0d, which was never issued or was dropped", id);
        return 0;
      end

      if (code != CODE_OK) begin
        if (index < 0) begin
          message = $sformatf("APPEND %0d answered %0d, but a header had already seen its entry", id, code);
          return 0;
        end
        target = pending[index].entry.overflow;
      end

      if (code == CODE_NO_HANDLE || code == CODE_LIST_FULL) begin
        hi_handles = 0;
        hi_segments = 0;
        for (int l = 0; l < 2; l++) begin
          hi[l] = bounds[id].hi_count[l] + bounds[id].recent_count[l];
          hi_handles += bounds[id].hi_count[l];
          hi_segments += segments_of(hi[l]);
        end
        lo[target] = count(target) + pending_in(target, 1) - outstanding();
        if (lo[target] < 0)
          lo[target] = 0;
        can_run_out = hi_handles >= 256;
        can_fill = hi_segments >= 16 && (hi[target] / 16) * 16 >= lo[target];
        if (code == CODE_NO_HANDLE && !can_run_out) begin
          message = $sformatf("NO_HANDLE with at most %0d handles in use", hi_handles);
          return 0;
        end
        if (code == CODE_LIST_FULL && !can_fill) begin
          message = $sformatf("LIST_FULL with at most %0d and %0d entries in use, target list at least %0d",
                              hi[0], hi[1], lo[target]);
          return 0;
        end
      end

      if (code != CODE_OK) begin
        pending.delete(index);
        return 1;
      end

      if (index >= 0) begin
        target = pending[index].entry.overflow;
        lo_segments = 0;
        for (int l = 0; l < 2; l++) begin
          lo[l] = count(l) + pending_in(l, 1);
          lo_segments += segments_of(lo[l]);
        end
        must_fill = outstanding() == 0 && recent(0, now) + recent(1, now) == 0
                    && lo_segments >= 16 && lo[target] % 16 == 0
                    && lo[target] == bounds[id].hi_count[target];
        must_run_out = lo[0] + lo[1] >= 256;
        if (must_fill) begin
          message = $sformatf("APPEND answered OK with %0d and %0d entries filling every segment",
                              lo[0], lo[1]);
          return 0;
        end
        if (must_run_out) begin
          message = "APPEND answered OK with all 256 handles held";
          return 0;
        end
      end

      if (handle_of.exists(id)) begin
        if (handle_of[id] != handle) begin
          message = $sformatf("APPEND %0d reports handle %0d, but its results named %0d",
                              id, handle, handle_of[id]);
          return 0;
        end
      end
      else begin
        if (handle_live(handle)) begin
          message = $sformatf("APPEND %0d got handle %0d, which a live entry holds", id, handle);
          return 0;
        end
        handle_of[id] = handle;
        set_handle(id, handle);
      end

      if (index >= 0) begin
        pending[index].done = 1;
        pending[index].done_time = now;
      end
      commit_settled();
      return 1;
    endfunction

    function void set_handle(int id, bit [7:0] handle);
      for (int l = 0; l < 2; l++)
        foreach (lists[l][i])
          if (lists[l][i].id == id) begin
            lists[l][i].handle = handle;
            lists[l][i].handle_known = 1;
          end
      foreach (pending[i])
        if (pending[i].entry.id == id) begin
          pending[i].entry.handle = handle;
          pending[i].entry.handle_known = 1;
        end
    endfunction

    // A fabric reset can hide the outcome of an APPEND. It stays optional
    // until the counts show whether the core carried it out.
    function bit settle_unknown(int id, bit present, realtime now);
      int index = pending_index(id);
      if (index < 0) begin
        if (present != seen.exists(id)) begin
          message = $sformatf("counts disagree with the results about APPEND %0d", id);
          return 0;
        end
        return 1;
      end
      if (present) begin
        pending[index].done = 1;
        pending[index].done_time = now;
      end
      else begin
        pending.delete(index);
      end
      commit_settled();
      return 1;
    endfunction

    // READ_COUNTS

    // Upper bounds come from the model at the COMMAND write. Entries unlinked
    // by results delivered within the window are allowed for in COUNTS and
    // the free segments, because their pass can still be writing back, but
    // not in the free handles. Lower bounds need every header accepted before
    // the counts were seen, so that part waits for their results. An entry
    // unlinked by a result taken after the counts still held its handle.
    function counts_check_t counts_bounds(realtime now);
      counts_check_t c;
      c.hi_handles = 0;
      c.hi_segments = 0;
      c.last_id = last_issued;
      c.late_unlinks = 0;
      for (int l = 0; l < 2; l++) begin
        c.hi_count[l] = count(l) + pending_in(l, 0) + recent(l, now);
        c.hi_handles += count(l) + pending_in(l, 0);
        c.hi_segments += segments_of(c.hi_count[l]);
      end
      return c;
    endfunction

    function bit counts_seen(counts_check_t c, bit [31:0] counts, bit [31:0] free);
      c.seq = accepted_total;
      c.counts = counts;
      c.free = free;
      counts_checks.push_back(c);
      return check_counts();
    endfunction

    function bit check_counts();
      while (counts_checks.size() > 0 && answered_total >= counts_checks[0].seq) begin
        counts_check_t c;
        int got[2];
        int lo[2];
        int lo_handles;
        int lo_segments;
        int free_handles;
        int free_segments;
        c = counts_checks.pop_front();
        got[0] = c.counts[8:0];
        got[1] = c.counts[24:16];
        free_handles = c.free[8:0];
        free_segments = c.free[20:16];
        lo_segments = 0;
        for (int l = 0; l < 2; l++) begin
          lo[l] = count_upto(l, c.last_id);
          lo_segments += segments_of(lo[l]);
        end
        lo_handles = lo[0] + lo[1] + c.late_unlinks;
        if (c.counts[15:9] != 0 || c.counts[31:25] != 0 || c.free[15:9] != 0 || c.free[31:21] != 0) begin
          message = $sformatf("reserved bits set in COUNTS %h or FREE %h", c.counts, c.free);
          return 0;
        end
        for (int l = 0; l < 2; l++)
          if (got[l] < lo[l] || got[l] > c.hi_count[l]) begin
            message = $sformatf("COUNTS list %0d reads %0d, model allows %0d to %0d",
                                l, got[l], lo[l], c.hi_count[l]);
            return 0;
          end
        if (free_handles < 256 - c.hi_handles || free_handles > 256 - lo_handles) begin
          message = $sformatf("FREE handles reads %0d, model allows %0d to %0d",
                              free_handles, 256 - c.hi_handles, 256 - lo_handles);
          return 0;
        end
        if (free_segments < 16 - c.hi_segments || free_segments > 16 - lo_segments) begin
          message = $sformatf("FREE segments reads %0d, model allows %0d to %0d",
                              free_segments, 16 - c.hi_segments, 16 - lo_segments);
          return 0;
        end
      end
      return 1;
    endfunction

    // A READ_COUNTS that ends ABORTED, for MBIST or a core reset, leaves
    // COUNTS and FREE as they were before its COMMAND write. That holds
    // also where the core answered it just before a core reset.
    function bit aborted_counts(string cause, bit [31:0] held_counts, bit [31:0] held_free,
                                bit [31:0] counts, bit [31:0] free);
      if (counts == held_counts && free == held_free)
        return 1;
      message = $sformatf("READ_COUNTS ended ABORTED by %s loaded COUNTS %h and FREE %h, before the command %h and %h",
                          cause, counts, free, held_counts, held_free);
      return 0;
    endfunction

    // One MBIST_STATUS capture against the clk edge on which the core
    // changed its status from busy to done. Captures before that edge show
    // busy, captures TAP_STATUS_TCK cycles or more after it show done, and
    // those between may show either.
    static function bit tap_status_ok(realtime change, realtime capture, realtime tck_period,
                                      bit busy, bit done);
      if (capture <= change)
        return busy && !done;
      if (capture >= change + TAP_STATUS_TCK * tck_period)
        return done && !busy;
      return 1;
    endfunction

  endclass

endpackage
