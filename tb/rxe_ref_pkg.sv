// Receive engine reference model

package rxe_ref_pkg;

  typedef bit [39:0] line_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  mask;
    longint     cycle;
    int         serial;
  } store_t;

  // Expand byte enables to bit enables
  function automatic bit [511:0] byte_bits(bit [63:0] mask);
    bit [511:0] bits;
    for (int i = 0; i < 64; i++)
      bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // Fold a line image to a short tag for traces
  function automatic bit [15:0] fold16(bit [511:0] data);
    bit [15:0] tag;
    tag = 16'h0;
    for (int i = 0; i < 32; i++)
      tag = tag ^ data[i*16 +: 16];
    return tag;
  endfunction

  class line_stores;
    store_t pending[$];
  endclass

  // Every accepted store that has not yet reached the device cache or the home, per line in arrival order.
  // An output (a writeback or a data response) must carry the merge of a run of the oldest stores of its line.
  class store_model;
    line_stores lines[line_t];
    bit [511:0] newest[line_t];
    int         ghosts[line_t];
    int         undelivered;
    int         serial;

    function new();
      undelivered = 0;
      serial = 0;
    endfunction

    function void clear();
      lines.delete();
      ghosts.delete();
      undelivered = 0;
    endfunction

    function void add(line_t line, bit [511:0] data, bit [63:0] mask, longint cycle);
      store_t s;
      bit [511:0] bits;
      s.data = data;
      s.mask = mask;
      s.cycle = cycle;
      s.serial = serial;
      serial++;
      if (!lines.exists(line))
        lines[line] = new();
      lines[line].pending.push_back(s);
      undelivered++;

      // Track newest byte values for the stimulus generator
      bits = byte_bits(mask);
      if (!newest.exists(line))
        newest[line] = '0;
      newest[line] = (newest[line] & ~bits) | (data & bits);
    endfunction

    function int count(line_t line);
      if (!lines.exists(line))
        return 0;
      return lines[line].pending.size();
    endfunction

    // List the oldest pending stores, for failure reports
    function string describe(int limit);
      string text;
      int    n;
      text = "";
      n = 0;
      foreach (lines[line]) begin
        line_stores record;
        record = lines[line];
        foreach (record.pending[i]) begin
          if (n < limit)
            text = {text, $sformatf(" [line %h store %0d mask %h cycle %0d]", line, record.pending[i].serial,
                                    record.pending[i].mask, record.pending[i].cycle)};
          n++;
        end
      end
      return text;
    endfunction

    function longint oldest_cycle(line_t line);
      if (count(line) == 0)
        return -1;
      return lines[line].pending[0].cycle;
    endfunction

    function void pop(line_t line, int n);
      for (int i = 0; i < n; i++)
        void'(lines[line].pending.pop_front());
      undelivered -= n;
      if (lines[line].pending.size() == 0)
        lines.delete(line);
    endfunction

    // Describe how an output differs from the merge of the first n stores
    function string explain(line_t line, bit [511:0] data, bit [63:0] mask, int n);
      bit [511:0] merged;
      bit [63:0]  merged_mask;
      bit [63:0]  all_mask;
      int         writer [64];
      store_t     s;
      merged = '0;
      merged_mask = '0;
      all_mask = '0;
      for (int b = 0; b < 64; b++)
        writer[b] = -1;
      for (int i = 0; i < count(line); i++) begin
        s = lines[line].pending[i];
        all_mask |= s.mask;
        if (i < n) begin
          merged = (merged & ~byte_bits(s.mask)) | (s.data & byte_bits(s.mask));
          merged_mask |= s.mask;
          for (int b = 0; b < 64; b++)
            if (s.mask[b])
              writer[b] = i;
        end
      end
      if ((mask & ~all_mask) != 0)
        return $sformatf("mask %h carries bytes %h that no pending store wrote", mask, mask & ~all_mask);
      if (merged_mask != mask)
        return $sformatf("mask %h matches no run of the %0d pending stores (all of them give %h)", mask,
                         count(line), all_mask);
      for (int b = 0; b < 64; b++) begin
        if (mask[b] && merged[b*8 +: 8] != data[b*8 +: 8]) begin
          for (int i = writer[b] - 1; i >= 0; i--) begin
            s = lines[line].pending[i];
            if (s.mask[b] && s.data[b*8 +: 8] == data[b*8 +: 8])
              return $sformatf("byte %0d is %h, the value of older store %0d, over newer store %0d (%h)", b,
                               data[b*8 +: 8], lines[line].pending[i].serial,
                               lines[line].pending[writer[b]].serial, merged[b*8 +: 8]);
          end
          return $sformatf("byte %0d is %h, expected %h from store %0d", b, data[b*8 +: 8], merged[b*8 +: 8],
                           lines[line].pending[writer[b]].serial);
        end
      end
      return "no difference found";
    endfunction

    // Take the run of oldest stores whose merge equals the output, among those accepted by the limit cycle.
    // Zero-mask stores right after the run are taken too and kept as ghosts, since they may belong to either
    // output; a later empty output may then stand for a ghost.
    function int take_run(line_t line, bit [511:0] data, bit [63:0] mask, bit allow_empty, longint limit,
                          output string why);
      bit [511:0] merged;
      bit [63:0]  merged_mask;
      bit [511:0] bits;
      int         best;
      int         n;
      store_t     s;
      why = "";
      n = -1;
      merged = '0;
      merged_mask = '0;
      best = -1;
      bits = byte_bits(mask);
      if (mask == 0 && allow_empty)
        n = 0;
      else begin
        for (int i = 0; i < count(line); i++) begin
          s = lines[line].pending[i];
          if (s.cycle > limit)
            break;
          merged = (merged & ~byte_bits(s.mask)) | (s.data & byte_bits(s.mask));
          merged_mask |= s.mask;
          if ((merged_mask & ~mask) != 0)
            break;
          if (merged_mask == mask) begin
            best = i + 1;
            if ((merged & bits) == (data & bits)) begin
              n = i + 1;
              break;
            end
          end
        end
      end
      if (n < 0 && mask == 0 && take_ghost(line))
        return 0;
      if (n < 0) begin
        if (count(line) == 0)
          why = $sformatf("no pending store for line %h", line);
        else if (best < 0 && count(line) > 0 && lines[line].pending[0].cycle > limit)
          why = $sformatf("the oldest pending store of line %h was accepted in cycle %0d, after cycle %0d", line,
                          lines[line].pending[0].cycle, limit);
        else
          why = explain(line, data, mask, (best < 0) ? count(line) : best);
        return -1;
      end
      take_zero_tail(line, n, limit);
      return n;
    endfunction

    function bit take_ghost(line_t line);
      if (!ghosts.exists(line) || ghosts[line] == 0)
        return 1'b0;
      ghosts[line]--;
      return 1'b1;
    endfunction

    function void take_zero_tail(line_t line, int n, longint limit);
      int extra;
      extra = 0;
      while (n + extra < count(line) && lines[line].pending[n + extra].mask == 0 &&
             lines[line].pending[n + extra].cycle <= limit)
        extra++;
      if (extra > 0) begin
        if (!ghosts.exists(line))
          ghosts[line] = 0;
        ghosts[line] += extra;
      end
      if (n + extra > 0)
        pop(line, n + extra);
    endfunction

    function int ghost_count(line_t line);
      return ghosts.exists(line) ? ghosts[line] : 0;
    endfunction

    // Take exactly the oldest store, which a pinned write carries alone
    function int take_one(line_t line, bit [511:0] data, bit [63:0] mask, longint limit, output string why);
      store_t     s;
      bit [511:0] bits;
      why = "";
      if (count(line) > 0) begin
        s = lines[line].pending[0];
        bits = byte_bits(s.mask);
        if (s.cycle <= limit && s.mask == mask && (s.data & bits) == (data & bits)) begin
          pop(line, 1);
          return 1;
        end
      end
      if (mask == 0 && take_ghost(line))
        return 1;
      if (count(line) == 0)
        why = $sformatf("no pending store for line %h", line);
      else
        why = $sformatf("pinned write is not store %0d alone: %s", s.serial, explain(line, data, mask, 1));
      return -1;
    endfunction
  endclass

  // Small deterministic generator, so that a seed gives the same stimulus on RTL and netlists
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in [lo, hi]
    function int range(int lo, int hi);
      bit [63:0] r;
      if (hi <= lo)
        return lo;
      r = next();
      return lo + int'(r % 64'(hi - lo + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

endpackage
