// ---------------------------------------------------------------------------
// cluster_model.sv : reference model of the cluster timer
// ---------------------------------------------------------------------------

`ifndef CLUSTER_MODEL_SV
`define CLUSTER_MODEL_SV

package cluster_model_pkg;

  // ==========================================================================
  // Records
  // ==========================================================================

  localparam int TIME_MASK = 32'h3ffff;

  typedef struct packed {
    bit [17:0] time_value;
    bit [11:0] charge;
    bit [3:0]  flags;
  } end_t;

  typedef struct packed {
    bit        complete;
    bit [17:0] time_value;
    bit [17:0] diff;
    bit [12:0] charge;
    bit [1:0]  bin;
    bit [3:0]  flags;
  } pixel_t;

  typedef bit [61:0] record_t;

  // grid arithmetic
  function automatic int pixel_row(int pixel);
    return pixel / 16;
  endfunction

  function automatic int pixel_column(int pixel);
    return pixel % 16;
  endfunction

  function automatic int pixel_lane(int pixel);
    return pixel_row(pixel) % 4;
  endfunction

  function automatic int pixel_word(int pixel);
    return 16 * (pixel_row(pixel) / 4) + pixel_column(pixel);
  endfunction

  function automatic int pixel_of(int lane, int channel);
    int word;
    word = channel / 2;
    return 16 * (4 * (word / 16) + lane) + word % 16;
  endfunction

  // signed value of an 18-bit modular difference
  function automatic int signed_time(int value);
    value = value & TIME_MASK;
    if (value >= 32'h20000)
      return value - 32'h40000;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit [39:0] make_hit(int channel, int time_value, int charge, int flags);
    bit [39:0] hit;
    hit[6:0]   = channel[6:0];
    hit[24:7]  = time_value[17:0];
    hit[35:25] = charge[10:0];
    hit[39:36] = flags[3:0];
    return hit;
  endfunction

  // ==========================================================================
  // Register values
  // ==========================================================================

  localparam bit [15:0] ID_UPPER    = 16'h5443;
  localparam bit [7:0]  ID_REVISION = 8'h04;

  function automatic bit [31:0] id_word(bit [7:0] engines);
    return {ID_UPPER, ID_REVISION, engines};
  endfunction

  // ==========================================================================
  // Calibration table, one complete set for the four lanes
  // ==========================================================================

  class calibration_table;
    bit [31:0] word   [4][128];
    bit        written[4][128];

    function calibration_table copy();
      calibration_table other = new();
      other.word    = word;
      other.written = written;
      return other;
    endfunction

    function void set(int lane, int channel, bit [31:0] value);
      word[lane][channel]    = value;
      written[lane][channel] = 1;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class cluster_model;

    // configuration
    int direction      = 1;
    int time_window    = 16;
    int seed_threshold = 0;
    int pos_threshold  = 64;

    // delay SRAM of each lane, address {w, bin}
    bit [31:0] delay_word   [4][256];
    bit        delay_written[4][256];

    // set when a prediction needed a word that the bench never wrote
    bit        missing_word;
    string     missing_text;
    bit        ambiguous;

    function void set_delay(int lane, int address, bit [31:0] value);
      delay_word[lane][address]    = value;
      delay_written[lane][address] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Lane arithmetic
    // ------------------------------------------------------------------------

    function end_t calibrate(calibration_table table_set, int lane, bit [39:0] hit);
      end_t      result;
      int        channel;
      int        offset;
      longint    charge;
      bit [31:0] word;

      channel = hit[6:0];
      if (!table_set.written[lane][channel]) begin
        missing_word = 1;
        missing_text = $sformatf("calibration lane %0d channel %0d", lane, channel);
      end
      word   = table_set.word[lane][channel];
      offset = $signed(word[15:0]);
      charge = (longint'(hit[35:25]) * longint'(word[31:16])) >>> 8;
      if (charge > 4095)
        charge = 4095;
      result.time_value = (int'(hit[24:7]) + offset) & TIME_MASK;
      result.charge     = charge[11:0];
      result.flags      = hit[39:36];
      return result;
    endfunction

    function pixel_t pair(end_t end0, end_t end1);
      pixel_t pixel;
      int     diff;

      diff = signed_time(int'(end1.time_value) - int'(end0.time_value));
      pixel.complete   = 1;
      pixel.diff       = diff[17:0];
      pixel.time_value = (int'(end0.time_value) + (diff >>> 1)) & TIME_MASK;
      pixel.charge     = end0.charge + end1.charge;
      pixel.flags      = end0.flags | end1.flags;
      if (diff < -pos_threshold)
        pixel.bin = 0;
      else if (diff < 0)
        pixel.bin = 1;
      else if (diff < pos_threshold)
        pixel.bin = 2;
      else
        pixel.bin = 3;
      return pixel;
    endfunction

    // ------------------------------------------------------------------------
    // Clustering of one bank
    // ------------------------------------------------------------------------

    // bank contents and working state
    pixel_t  pixels[256];
    bit      used[256];
    int      acceptable[256];
    int      members[$];
    record_t records[$];
    int      first_seeds[$];

    function void clear_pixels();
      foreach (pixels[i])
        pixels[i] = '0;
    endfunction

    function bit seedable(int pixel);
      return pixels[pixel].complete && (int'(pixels[pixel].charge) >= seed_threshold);
    endfunction

    // column-major search order in the track direction
    function int scan_pixel(int position);
      int column;
      column = position / 16;
      if (direction < 0)
        column = 15 - column;
      return 16 * (position % 16) + column;
    endfunction

    function bit has_complete_predecessor(int pixel);
      int row;
      int column;
      row    = pixel_row(pixel);
      column = pixel_column(pixel) - direction;
      if (column < 0 || column > 15)
        return 0;
      for (int r = row - 1; r <= row + 1; r++)
        if (r >= 0 && r <= 15 && pixels[16 * r + column].complete)
          return 1;
      return 0;
    endfunction

    // One cluster from a seed into members[]. acceptable[] counts the
    // clusters that found each pixel complete and inside the time window.
    function void grow(int seed);
      int current;
      int best;
      int best_distance;
      int column;
      int distance;
      int candidate;

      members = {seed};
      used[seed] = 1;
      current = seed;
      while (members.size() < 16) begin
        column = pixel_column(current) + direction;
        if (column < 0 || column > 15)
          break;
        best = -1;
        best_distance = 0;
        for (int r = pixel_row(current) - 1; r <= pixel_row(current) + 1; r++) begin
          if (r < 0 || r > 15)
            continue;
          candidate = 16 * r + column;
          if (!pixels[candidate].complete)
            continue;
          distance = abs_int(signed_time(int'(pixels[candidate].time_value) -
                                         int'(pixels[current].time_value)));
          if (distance > time_window)
            continue;
          acceptable[candidate]++;
          if (used[candidate])
            continue;
          if (best < 0 || distance < best_distance) begin
            best = candidate;
            best_distance = distance;
          end
        end
        if (best < 0)
          break;
        used[best] = 1;
        members.push_back(best);
        current = best;
      end
    endfunction

    function record_t fit();
      record_t   record;
      longint    weight_sum;
      longint    weighted_sum;
      longint    quotient;
      longint    charge_sum;
      int        seed;
      int        last;
      int        pixel;
      int        address;
      int        lane;
      int        dt;
      bit [3:0]  flags;
      bit [31:0] word;

      seed         = members[0];
      last         = members[members.size() - 1];
      weight_sum   = 0;
      weighted_sum = 0;
      charge_sum   = 0;
      flags        = 0;
      foreach (members[i]) begin
        pixel   = members[i];
        lane    = pixel_lane(pixel);
        address = 4 * pixel_word(pixel) + int'(pixels[pixel].bin);
        if (!delay_written[lane][address]) begin
          missing_word = 1;
          missing_text = $sformatf("delay lane %0d address %0d", lane, address);
        end
        word = delay_word[lane][address];
        dt   = signed_time(int'(pixels[pixel].time_value) - int'(pixels[seed].time_value));
        weight_sum   += longint'(word[31:16]);
        weighted_sum += longint'(word[31:16]) * (longint'(dt) - longint'(word[15:0]));
        charge_sum   += longint'(pixels[pixel].charge);
        flags         = flags | pixels[pixel].flags;
      end

      record = '0;
      if (weight_sum == 0) begin
        record[17:0] = pixels[seed].time_value;
        record[56]   = 1;
      end else begin
        quotient     = weighted_sum / weight_sum;
        record[17:0] = 18'((longint'(pixels[seed].time_value) + quotient) & TIME_MASK);
      end
      record[25:18] = 8'(seed);
      record[33:26] = 8'(last);
      record[38:34] = 5'(members.size());
      record[55:39] = charge_sum[16:0];
      record[57]    = (members.size() == 16);
      record[61:58] = flags;
      return record;
    endfunction

    // Pass-1 seeds of the bank, in search order. None of them can be
    // reached by growth, so the list does not depend on engine timing.
    function void find_first_seeds();
      int pixel;
      first_seeds.delete();
      for (int position = 0; position < 256; position++) begin
        pixel = scan_pixel(position);
        if (seedable(pixel) && !has_complete_predecessor(pixel))
          first_seeds.push_back(pixel);
      end
    endfunction

    // Every cluster of the bank into records[], with pass-1 seeds grown one
    // after the other in the given order (search order when empty).
    // ambiguous is set when two pass-1 clusters could reach one pixel, so
    // that the outcome depends on engine timing.
    function void cluster_bank(int order[$] = {});
      int  owner_count[256];
      int  pixel;
      bit  found;

      records.delete();
      ambiguous = 0;
      foreach (used[i]) begin
        used[i]        = 0;
        owner_count[i] = 0;
      end

      // pass 1
      find_first_seeds();
      if (order.size() == 0)
        order = first_seeds;
      foreach (order[n]) begin
        if (!(order[n] inside {first_seeds}))
          continue;
        foreach (acceptable[i])
          acceptable[i] = 0;
        grow(order[n]);
        foreach (acceptable[i])
          if (acceptable[i] > 0)
            owner_count[i]++;
        records.push_back(fit());
      end
      foreach (owner_count[i])
        if (owner_count[i] > 1)
          ambiguous = 1;

      // pass 2
      do begin
        found = 0;
        for (int position = 0; position < 256; position++) begin
          pixel = scan_pixel(position);
          if (seedable(pixel) && !used[pixel]) begin
            found = 1;
            grow(pixel);
            records.push_back(fit());
            break;
          end
        end
      end while (found);
    endfunction

  endclass

endpackage

`endif
