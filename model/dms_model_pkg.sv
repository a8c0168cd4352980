// Demosaic reference model

// Quote a define's text
`define DMS_TEXT(name) `"name`"

package dms_model_pkg;

  parameter int NUM_DIRECTIONS = 7;

  localparam int MAP_ROWS = 64;
  localparam int MAP_COLUMNS = 32;
  localparam int MAP_WORDS = 256;
  localparam bit [3:0] CLASS_OUTSIDE = 4'b1111;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_CLUSTER = 1;
  localparam int KIND_PD = 2;
  localparam int KIND_SPECIAL = 3;

  localparam int PLANE_R = 0;
  localparam int PLANE_G = 1;
  localparam int PLANE_B = 2;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_MODE = 12'h001;
  localparam bit [11:0] ADDR_WIDTH = 12'h002;
  localparam bit [11:0] ADDR_LAST_LINE = 12'h003;
  localparam bit [11:0] ADDR_APPLY = 12'h004;
  localparam bit [11:0] ADDR_BIST = 12'h005;
  localparam bit [11:0] ADDR_STATUS = 12'h006;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h007;
  localparam bit [11:0] ADDR_MAP = 12'h100;

  // Level of the build, from the bench defines of the level's design description
  localparam string LEVEL_TOP = `DMS_TEXT(`DMS_TOP);
  localparam int LINE_WORDS = `DMS_LINE_WORDS;
  localparam int MAX_WIDTH = `DMS_MAX_WIDTH;
  localparam int MAX_LAST_LINE = `DMS_MAX_LAST_LINE;
  localparam int WIDTH_BITS = `DMS_WIDTH_BITS;
  localparam int LAST_LINE_BITS = `DMS_LAST_LINE_BITS;
  localparam int BIST_CLOCKS = `DMS_BIST_CLOCKS;

  // Revision 0x03 (release 1.5) adds the idle interrupt, bit 8 of STATUS and IRQ_ENABLE
  localparam bit [31:0] ID_VALUE = `DMS_ID;
  localparam bit [31:0] MODE_MASK = 32'h0000_0003;
  localparam bit [31:0] WIDTH_MASK = (32'd1 << WIDTH_BITS) - 1;
  localparam bit [31:0] LAST_LINE_MASK = (32'd1 << LAST_LINE_BITS) - 1;
  localparam bit [31:0] BIST_MASK = 32'h03FF_0007;
  localparam bit [31:0] STATUS_MASK = 32'h0000_01FF;
  localparam bit [31:0] IRQ_ENABLE_MASK = 32'h0000_0187;
  localparam int WIDTH_RESET = `DMS_RESET_WIDTH;
  localparam int LAST_LINE_RESET = `DMS_RESET_LAST_LINE;

  // Disagreements between the level's defines and the specification's formulas, empty when none
  // A line word holds four pixels, so the largest and the reset width are 4 * LINE_WORDS, the reset frame is three
  // quarters as tall as it is wide, and the march takes ten steps at each word plus five clocks. Only ID[15:8]
  // tells the levels apart.
  function automatic string level_faults();
    string faults;
    faults = "";
    if (LINE_WORDS != 512 && LINE_WORDS != 1024)
      faults = {faults, $sformatf(" LINE_WORDS %0d is neither level's;", LINE_WORDS)};
    if (MAX_WIDTH != 4 * LINE_WORDS)
      faults = {faults, $sformatf(" largest width %0d, not 4 * LINE_WORDS;", MAX_WIDTH)};
    if (MAX_LAST_LINE != 4 * LINE_WORDS - 1)
      faults = {faults, $sformatf(" largest last line %0d, not 4 * LINE_WORDS - 1;", MAX_LAST_LINE)};
    if ((1 << (WIDTH_BITS - 1)) != MAX_WIDTH)
      faults = {faults, $sformatf(" %0d width bits for a largest width of %0d;", WIDTH_BITS, MAX_WIDTH)};
    if ((1 << LAST_LINE_BITS) != MAX_LAST_LINE + 1)
      faults = {faults, $sformatf(" %0d last line bits for a largest last line of %0d;", LAST_LINE_BITS,
                                  MAX_LAST_LINE)};
    if (WIDTH_RESET != 4 * LINE_WORDS)
      faults = {faults, $sformatf(" WIDTH resets to %0d, not 4 * LINE_WORDS;", WIDTH_RESET)};
    if (LAST_LINE_RESET != 3 * LINE_WORDS - 1)
      faults = {faults, $sformatf(" LAST_LINE resets to %0d, not 3 * LINE_WORDS - 1;", LAST_LINE_RESET)};
    if (BIST_CLOCKS != 10 * LINE_WORDS + 5)
      faults = {faults, $sformatf(" BIST of %0d clocks, not 10 * LINE_WORDS + 5;", BIST_CLOCKS)};
    if (ID_VALUE[31:16] != 16'h444D || ID_VALUE[7:0] != 8'h03 || (ID_VALUE[15:8] == 8'h53) != (LINE_WORDS == 512))
      faults = {faults, $sformatf(" ID %h;", ID_VALUE)};
    return faults;
  endfunction

  localparam int STATUS_ERROR = 0;
  localparam int STATUS_STREAM_ERROR = 1;
  localparam int STATUS_BIST_DROP = 2;
  localparam int STATUS_SWAP_PENDING = 3;
  localparam int STATUS_PIX_RESET = 4;
  localparam int STATUS_BUSY = 5;
  localparam int STATUS_CONFIGURED = 6;
  localparam int STATUS_BIST_END = 7;
  localparam int STATUS_IDLE = 8;

  // Interrupt causes, each in its STATUS and IRQ_ENABLE position
  localparam int CAUSES = 5;
  localparam int CAUSE_BIT [CAUSES] = '{STATUS_ERROR, STATUS_STREAM_ERROR, STATUS_BIST_DROP, STATUS_BIST_END,
                                        STATUS_IDLE};
  localparam int CAUSE_ERROR = 0;
  localparam int CAUSE_STREAM_ERROR = 1;
  localparam int CAUSE_BIST_DROP = 2;
  localparam int CAUSE_BIST_END = 3;
  localparam int CAUSE_IDLE = 4;

  localparam int BIST_RUNNING = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_FAIL = 2;

  // Pixel timing
  localparam int PIPELINE_CLOCKS = 9;
  localparam int PADDING_BEATS = 2;
  localparam int FLUSH_LINES = 4;
  localparam int LATENCY_BOUND = 18;

  // Idle report
  // Every beat, padding and flush beats included, keeps the pixel domain busy for ten more clocks while the
  // pipeline behind the frame timer drains. STATUS.idle sees an idle spell of three clk_pix clocks for certain.
  localparam int DRAIN_CLOCKS = 10;
  localparam int IDLE_SPELL_SEEN = 3;

  // Clocks from the edge that takes the last beat of a frame to the edge at which busy falls
  function automatic int idle_after_last_beat(int width);
    return PADDING_BEATS + FLUSH_LINES * (width / 2 + PADDING_BEATS) + DRAIN_CLOCKS + 1;
  endfunction

  // Longest vertical blanking that leaves busy high from one frame into the next
  // A start of frame taken B clocks after the last beat makes busy rise again at the edge after it.
  function automatic int idle_quiet_blanking(int width);
    return idle_after_last_beat(width) - 1;
  endfunction

  // Shortest vertical blanking at which every frame end is reported
  function automatic int idle_report_blanking(int width);
    return idle_after_last_beat(width) - 1 + IDLE_SPELL_SEEN;
  endfunction

  // Pair tables as {dy, dx}, dy positive below, dx positive right
  localparam int BAYER_TAPS [8][4][2] = '{
    '{'{0, 1}, '{0, 2}, '{1, 1}, '{1, -1}},
    '{'{1, 0}, '{2, 0}, '{1, 1}, '{1, -1}},
    '{'{1, 1}, '{2, 2}, '{1, 0}, '{0, 1}},
    '{'{1, -1}, '{2, -2}, '{1, 0}, '{0, 1}},
    '{'{1, 2}, '{2, 4}, '{0, 1}, '{1, 0}},
    '{'{1, -2}, '{2, -4}, '{0, 1}, '{1, 0}},
    '{'{2, 1}, '{4, 2}, '{1, 0}, '{0, 1}},
    '{'{2, -1}, '{4, -2}, '{1, 0}, '{0, 1}}
  };

  localparam int CLUSTER_TAPS [8][4][2] = '{
    '{'{0, 2}, '{0, 4}, '{2, 2}, '{2, -2}},
    '{'{2, 0}, '{4, 0}, '{2, 2}, '{2, -2}},
    '{'{2, 2}, '{4, 4}, '{2, 0}, '{0, 2}},
    '{'{2, -2}, '{4, -4}, '{2, 0}, '{0, 2}},
    '{'{2, 4}, '{2, 4}, '{0, 2}, '{2, 0}},
    '{'{2, -4}, '{2, -4}, '{0, 2}, '{2, 0}},
    '{'{4, 2}, '{4, 2}, '{2, 0}, '{0, 2}},
    '{'{4, -2}, '{4, -2}, '{2, 0}, '{0, 2}}
  };

  localparam int RING_PAIRS [8][2] = '{
    '{0, 1}, '{1, 0}, '{1, 1}, '{1, -1}, '{0, 2}, '{2, 0}, '{2, 2}, '{2, -2}
  };

  // Neighbourhood, entry [dy+4][dx+4]
  typedef struct packed {
    bit [8:0][8:0][3:0] classes;
    bit [8:0][8:0][11:0] values;
  } neighbourhood_t;

  typedef struct packed {
    bit [71:0] data;
    bit user;
    bit last;
  } beat_t;

  typedef struct packed {
    bit in_reset;
    bit idle;
    bit bist_running;
    bit swap_pending;
  } pixel_state_t;

  // Class helpers
  function automatic int kind_of(bit [3:0] class_code);
    return int'(class_code[3:2]);
  endfunction

  function automatic int plane_of(bit [3:0] class_code);
    case (class_code[1:0])
      2'd0: return PLANE_R;
      2'd3: return PLANE_B;
      default: return PLANE_G;
    endcase
  endfunction

  function automatic bit usable(bit [3:0] class_code);
    return class_code[3] == 1'b0;
  endfunction

  function automatic bit [3:0] remap_class(bit [3:0] map_class, bit binned);
    bit [3:0] result;
    result = map_class;
    if (kind_of(result) == KIND_SPECIAL)
      result[3:2] = 2'(KIND_PD);
    if (binned && kind_of(result) == KIND_CLUSTER)
      result[3:2] = 2'(KIND_NORMAL);
    return result;
  endfunction

  function automatic int map_word_index(int row, int column);
    return ((row % MAP_ROWS) * 4) + ((column % MAP_COLUMNS) / 8);
  endfunction

  function automatic bit [3:0] map_nibble(bit [31:0] word, int column);
    return word[4 * (column % 8) +: 4];
  endfunction

  // Neighbourhood access
  function automatic bit [3:0] class_at(neighbourhood_t n, int dy, int dx);
    return n.classes[dy + 4][dx + 4];
  endfunction

  function automatic int value_at(neighbourhood_t n, int dy, int dx);
    return int'(n.values[dy + 4][dx + 4]);
  endfunction

  function automatic void set_entry(inout neighbourhood_t n, input int dy, input int dx,
                                    input bit [3:0] class_code, input int value);
    n.classes[dy + 4][dx + 4] = class_code;
    n.values[dy + 4][dx + 4] = value[11:0];
  endfunction

  function automatic neighbourhood_t empty_neighbourhood();
    neighbourhood_t n;
    for (int row = 0; row < 9; row++) begin
      for (int column = 0; column < 9; column++) begin
        n.classes[row][column] = CLASS_OUTSIDE;
        n.values[row][column] = '0;
      end
    end
    return n;
  endfunction

  // Pair vector of a direction, candidate index 0..3
  function automatic void tap_of(bit cluster, int direction, int index, output int dy, output int dx);
    if (cluster) begin
      dy = CLUSTER_TAPS[direction][index][0];
      dx = CLUSTER_TAPS[direction][index][1];
    end else begin
      dy = BAYER_TAPS[direction][index][0];
      dx = BAYER_TAPS[direction][index][1];
    end
  endfunction

  // Candidate index 0..11: the four taps, then the ring
  function automatic void candidate_of(bit cluster, int direction, int index, output int dy, output int dx);
    if (index < 4) begin
      tap_of(cluster, direction, index, dy, dx);
    end else begin
      dy = RING_PAIRS[index - 4][0];
      dx = RING_PAIRS[index - 4][1];
    end
  endfunction

  // Gradient term of one pair
  function automatic bit term_of(neighbourhood_t n, int dy, int dx, output int term);
    bit [3:0] plus_class;
    bit [3:0] minus_class;
    int difference;
    plus_class = class_at(n, dy, dx);
    minus_class = class_at(n, -dy, -dx);
    term = 0;
    if (!usable(plus_class) || !usable(minus_class))
      return 1'b0;
    if (plane_of(plus_class) != plane_of(minus_class))
      return 1'b0;
    difference = value_at(n, dy, dx) - value_at(n, -dy, -dx);
    term = (difference < 0) ? -difference : difference;
    return 1'b1;
  endfunction

  // Gradient of one direction
  function automatic bit gradient_of(neighbourhood_t n, int direction, output int gradient);
    bit cluster;
    bit valid0;
    bit valid1;
    int term0;
    int term1;
    int dy;
    int dx;
    cluster = kind_of(class_at(n, 0, 0)) == KIND_CLUSTER;
    tap_of(cluster, direction, 0, dy, dx);
    valid0 = term_of(n, dy, dx, term0);
    tap_of(cluster, direction, 1, dy, dx);
    valid1 = term_of(n, dy, dx, term1);
    if (valid0 && valid1)
      gradient = term0 + term1;
    else if (valid0)
      gradient = 2 * term0;
    else if (valid1)
      gradient = 2 * term1;
    else
      gradient = 0;
    return valid0 || valid1;
  endfunction

  // Chosen direction
  function automatic int direction_of(neighbourhood_t n);
    int best_direction;
    int best_gradient;
    bit found;
    int gradient;
    best_direction = 0;
    best_gradient = 0;
    found = 1'b0;
    for (int direction = 0; direction < NUM_DIRECTIONS; direction++) begin
      if (gradient_of(n, direction, gradient)) begin
        if (!found || gradient < best_gradient) begin
          best_direction = direction;
          best_gradient = gradient;
          found = 1'b1;
        end
      end
    end
    return best_direction;
  endfunction

  // Estimate of one plane along a direction
  function automatic int estimate_of(neighbourhood_t n, int direction, int plane);
    bit cluster;
    bit half_found;
    int half_value;
    int dy;
    int dx;
    bit [3:0] plus_class;
    bit [3:0] minus_class;
    bit plus_match;
    bit minus_match;
    cluster = kind_of(class_at(n, 0, 0)) == KIND_CLUSTER;
    half_found = 1'b0;
    half_value = 0;
    for (int index = 0; index < 12; index++) begin
      candidate_of(cluster, direction, index, dy, dx);
      plus_class = class_at(n, dy, dx);
      minus_class = class_at(n, -dy, -dx);
      plus_match = usable(plus_class) && plane_of(plus_class) == plane;
      minus_match = usable(minus_class) && plane_of(minus_class) == plane;
      if (plus_match && minus_match)
        return (value_at(n, dy, dx) + value_at(n, -dy, -dx) + 1) >> 1;
      if (!half_found && (plus_match || minus_match)) begin
        half_found = 1'b1;
        half_value = plus_match ? value_at(n, dy, dx) : value_at(n, -dy, -dx);
      end
    end
    return half_value;
  endfunction

  // Output pixel {R, G, B}
  function automatic bit [35:0] demosaic_pixel(neighbourhood_t n);
    bit [3:0] centre;
    int direction;
    int plane_value [3];
    centre = class_at(n, 0, 0);
    direction = direction_of(n);
    for (int plane = 0; plane < 3; plane++) begin
      if (plane == plane_of(centre) && usable(centre))
        plane_value[plane] = value_at(n, 0, 0);
      else
        plane_value[plane] = estimate_of(n, direction, plane);
    end
    return {plane_value[PLANE_R][11:0], plane_value[PLANE_G][11:0], plane_value[PLANE_B][11:0]};
  endfunction

  // Readable account of one output pixel
  function automatic string explain_pixel(neighbourhood_t n);
    string text;
    int gradient;
    text = $sformatf("centre class %h value %0d, gradients", class_at(n, 0, 0), value_at(n, 0, 0));
    for (int direction = 0; direction < NUM_DIRECTIONS; direction++) begin
      if (gradient_of(n, direction, gradient))
        text = {text, $sformatf(" d%0d=%0d", direction, gradient)};
      else
        text = {text, $sformatf(" d%0d=none", direction)};
    end
    text = {text, $sformatf(", direction %0d", direction_of(n))};
    return text;
  endfunction

  function automatic bit [35:0] pack_rgb(int red, int green, int blue);
    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  // Map bank contents
  class dms_map;
    bit [31:0] word [MAP_WORDS];

    function bit [3:0] class_at(int row, int column);
      return map_nibble(word[map_word_index(row, column)], column);
    endfunction

    function void set_class(int row, int column, bit [3:0] class_code);
      int index;
      index = map_word_index(row, column);
      word[index][4 * (column % 8) +: 4] = class_code;
    endfunction

    function void copy_from(dms_map other);
      for (int index = 0; index < MAP_WORDS; index++)
        word[index] = other.word[index];
    endfunction
  endclass

  // One input frame with its settings
  class dms_frame;
    int width;
    int last_line;
    bit binned;
    int pixel [];
    bit [3:0] classes [];
    beat_t beats [$];

    function new(int width, int last_line, bit binned);
      this.width = width;
      this.last_line = last_line;
      this.binned = binned;
      pixel = new[width * (last_line + 1)];
      classes = new[width * (last_line + 1)];
    endfunction

    function int height();
      return last_line + 1;
    endfunction

    function int beats_per_line();
      return width / 2;
    endfunction

    function int beat_count();
      return (width / 2) * (last_line + 1);
    endfunction

    // Tag every pixel from the active bank
    function void tag(dms_map map);
      for (int row = 0; row <= last_line; row++)
        for (int column = 0; column < width; column++)
          classes[row * width + column] = remap_class(map.class_at(row, column), binned);
    endfunction

    function bit [23:0] input_beat(int row, int beat);
      int column;
      column = 2 * beat;
      return {pixel[row * width + column + 1][11:0], pixel[row * width + column][11:0]};
    endfunction

    function neighbourhood_t neighbourhood(int row, int column);
      neighbourhood_t n;
      int source_row;
      int source_column;
      for (int dy = -4; dy <= 4; dy++) begin
        for (int dx = -4; dx <= 4; dx++) begin
          source_row = row + dy;
          source_column = column + dx;
          if (source_row < 0 || source_row > last_line || source_column < 0 || source_column >= width) begin
            n.classes[dy + 4][dx + 4] = CLASS_OUTSIDE;
            n.values[dy + 4][dx + 4] = '0;
          end else begin
            n.classes[dy + 4][dx + 4] = classes[source_row * width + source_column];
            n.values[dy + 4][dx + 4] = pixel[source_row * width + source_column][11:0];
          end
        end
      end
      return n;
    endfunction

    function bit [35:0] output_pixel(int row, int column);
      return demosaic_pixel(neighbourhood(row, column));
    endfunction

    // Expected output beats in raster order
    function void compute_output();
      beat_t beat;
      beats.delete();
      for (int row = 0; row <= last_line; row++) begin
        for (int index = 0; index < width / 2; index++) begin
          beat.data = {output_pixel(row, 2 * index + 1), output_pixel(row, 2 * index)};
          beat.user = row == 0 && index == 0;
          beat.last = index == width / 2 - 1;
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

  // Levels with a known or an open value
  // The bench runs in two-state simulators too, so an open value has its own code.
  localparam int LEVEL_LOW = 0;
  localparam int LEVEL_HIGH = 1;
  localparam int LEVEL_OPEN = 2;

  function automatic int level_of(bit value);
    return value ? LEVEL_HIGH : LEVEL_LOW;
  endfunction

  function automatic int level_and(int first, int second);
    if (first == LEVEL_LOW || second == LEVEL_LOW)
      return LEVEL_LOW;
    if (first == LEVEL_HIGH && second == LEVEL_HIGH)
      return LEVEL_HIGH;
    return LEVEL_OPEN;
  endfunction

  function automatic int level_or(int first, int second);
    if (first == LEVEL_HIGH || second == LEVEL_HIGH)
      return LEVEL_HIGH;
    if (first == LEVEL_LOW && second == LEVEL_LOW)
      return LEVEL_LOW;
    return LEVEL_OPEN;
  endfunction

  function automatic string level_text(int level);
    case (level)
      LEVEL_LOW: return "0";
      LEVEL_HIGH: return "1";
      default: return "0 or 1";
    endcase
  endfunction

  // One change of a level
  // The new value holds after step hi at the latest and not before step lo. Steps are clk_cfg edges, or
  // picoseconds for a pixel-domain level. The order keys place the change in real time.
  typedef struct {
    longint lo;
    longint hi;
    int value;
    longint order_lo;
    longint order_hi;
  } level_change_t;

  // Level as a base value and a list of changes in their real order
  class dms_level;
    int base;
    level_change_t changes [$];
    bit step_keys;

    // A level whose order keys are its steps keeps them equal to the range as it narrows
    function new(int value, bit step_keys = 1'b0);
      base = value;
      this.step_keys = step_keys;
    endfunction

    // Value after step m
    function int at(longint m);
      int value;
      value = base;
      foreach (changes[index]) begin
        if (m >= changes[index].hi)
          value = changes[index].value;
        else if (m >= changes[index].lo && value != changes[index].value)
          value = LEVEL_OPEN;
      end
      return value;
    endfunction

    // Tell whether any change is still open at step m or later
    function bit settled_from(longint m);
      foreach (changes[index])
        if (changes[index].hi > m)
          return 1'b0;
      return 1'b1;
    endfunction

    function void add(longint lo, longint hi, int value, longint order_lo, longint order_hi);
      level_change_t change;
      change.lo = lo;
      change.hi = (hi < lo) ? lo : hi;
      change.value = value;
      change.order_lo = order_lo;
      change.order_hi = order_hi;
      changes.push_back(change);
    endfunction

    function void set_at(longint m, int value, longint order);
      add(m, m, value, order, order);
    endfunction

    // Sort a change in by its order keys
    // Two changes of different values whose order is unknown merge into an open value. A clear that falls on
    // the exact step of a set loses to it.
    function void add_ordered(longint lo, longint hi, int value, longint order_lo, longint order_hi);
      level_change_t change;
      int position;
      change.lo = lo;
      change.hi = (hi < lo) ? lo : hi;
      change.value = value;
      change.order_lo = order_lo;
      change.order_hi = order_hi;
      position = changes.size();
      while (position > 0 && changes[position - 1].order_lo > order_hi)
        position--;
      if (position > 0 && changes[position - 1].order_hi >= order_lo && changes[position - 1].value != value) begin
        if (value == LEVEL_LOW && changes[position - 1].value == LEVEL_HIGH && order_lo == order_hi
            && changes[position - 1].order_lo == order_lo && changes[position - 1].order_hi == order_hi)
          return;
        if (lo < changes[position - 1].lo)
          changes[position - 1].lo = lo;
        if (change.hi > changes[position - 1].hi)
          changes[position - 1].hi = change.hi;
        if (order_lo < changes[position - 1].order_lo)
          changes[position - 1].order_lo = order_lo;
        if (order_hi > changes[position - 1].order_hi)
          changes[position - 1].order_hi = order_hi;
        changes[position - 1].value = LEVEL_OPEN;
        return;
      end
      changes.insert(position, change);
    endfunction

    // Drop changes that start after step m, as a reset does
    function void cut_after(longint m);
      for (int index = changes.size() - 1; index >= 0; index--)
        if (changes[index].lo > m)
          changes.delete(index);
    endfunction

    // Drop changes whose real time starts after a key
    function void drop_after(longint order);
      for (int index = changes.size() - 1; index >= 0; index--)
        if (changes[index].order_lo > order)
          changes.delete(index);
    endfunction

    // End every change that is still open after step m at m, as a reset that clears the level does
    function void close_at(longint m);
      foreach (changes[index]) begin
        if (changes[index].hi > m) begin
          changes[index].hi = (changes[index].lo > m) ? changes[index].lo : m;
          if (step_keys)
            changes[index].order_hi = changes[index].hi;
        end
      end
    endfunction

    // Fold the changes that are complete by step m into the base
    function void fold(longint m);
      while (changes.size() > 0 && changes[0].hi <= m) begin
        base = changes[0].value;
        void'(changes.pop_front());
      end
    endfunction

    // Learn the value after step m from an observation
    // An open change that the value shows has landed closes at m, and one that has not landed opens after m.
    // A settled open value takes the value seen.
    function bit learn(longint m, int seen);
      int open_count;
      int open_index;
      int prior;
      if (at(m) != LEVEL_OPEN || seen == LEVEL_OPEN)
        return 1'b0;
      open_count = 0;
      open_index = -1;
      foreach (changes[index])
        if (m >= changes[index].lo && m < changes[index].hi) begin
          open_count++;
          open_index = index;
        end
      if (open_count == 0) begin
        for (int index = changes.size() - 1; index >= 0; index--)
          if (m >= changes[index].hi) begin
            changes[index].value = seen;
            return 1'b1;
          end
        base = seen;
        return 1'b1;
      end
      if (open_count > 1)
        return 1'b0;
      prior = base;
      for (int index = 0; index < open_index; index++) begin
        if (m >= changes[index].hi)
          prior = changes[index].value;
        else if (m >= changes[index].lo && prior != changes[index].value)
          prior = LEVEL_OPEN;
      end
      if (prior == LEVEL_OPEN || changes[open_index].value == LEVEL_OPEN)
        return 1'b0;
      if (seen == changes[open_index].value)
        changes[open_index].hi = m;
      else
        changes[open_index].lo = m + 1;
      if (step_keys) begin
        changes[open_index].order_lo = changes[open_index].lo;
        changes[open_index].order_hi = changes[open_index].hi;
      end
      return 1'b1;
    endfunction

    function string text();
      string line;
      line = $sformatf("%s", level_text(base));
      foreach (changes[index])
        line = {line, $sformatf(", then %s after %0d..%0d", level_text(changes[index].value), changes[index].lo,
                                changes[index].hi)};
      return line;
    endfunction
  endclass

  // Interrupt of the configuration domain
  // Each cause is its STATUS bit as clk_cfg sees it, and each enable its IRQ_ENABLE bit. cfg_irq after edge k
  // is the OR of bit AND enable after edge k - 1. The pixel-domain flags behind bits 1 and 2, and BIST.done, are
  // kept as levels over time in picoseconds. The idle bit of revision 0x03 is the fifth cause. It is set where
  // its sets are posted, and cleared like bit 7.
  class dms_irq_model;
    dms_level status [CAUSES];
    dms_level enable [CAUSES];
    dms_level pixel_flag [CAUSES];

    function new();
      for (int cause = 0; cause < CAUSES; cause++) begin
        status[cause] = new(LEVEL_OPEN, cause == CAUSE_ERROR || cause == CAUSE_BIST_END || cause == CAUSE_IDLE);
        enable[cause] = new(LEVEL_OPEN, 1'b1);
        pixel_flag[cause] = new(LEVEL_OPEN);
      end
    endfunction

    function int expected(longint k);
      int result;
      result = LEVEL_LOW;
      for (int cause = 0; cause < CAUSES; cause++)
        result = level_or(result, level_and(status[cause].at(k - 1), enable[cause].at(k - 1)));
      return result;
    endfunction

    // Learn from cfg_irq seen after edge k where the model leaves it open
    function void learn(longint k, bit seen);
      int term;
      int open_causes [$];
      if (expected(k) != LEVEL_OPEN)
        return;
      for (int cause = 0; cause < CAUSES; cause++) begin
        term = level_and(status[cause].at(k - 1), enable[cause].at(k - 1));
        if (term == LEVEL_OPEN)
          open_causes.push_back(cause);
      end
      foreach (open_causes[index]) begin
        if (!seen || open_causes.size() == 1) begin
          if (enable[open_causes[index]].at(k - 1) == LEVEL_HIGH)
            void'(status[open_causes[index]].learn(k - 1, level_of(seen)));
          else if (status[open_causes[index]].at(k - 1) == LEVEL_HIGH)
            void'(enable[open_causes[index]].learn(k - 1, level_of(seen)));
        end
      end
    endfunction

    function void fold(longint m);
      for (int cause = 0; cause < CAUSES; cause++) begin
        status[cause].fold(m);
        enable[cause].fold(m);
      end
    endfunction

    // Idle bit set between two edges, or possibly set where the value is open
    function void idle_set(longint lo, longint hi, int value = LEVEL_HIGH);
      status[CAUSE_IDLE].add_ordered(lo, hi, value, lo, hi);
    endfunction

    // Configuration reset after edge m: bits, enables and the interrupt clear at once
    // The idle bit's sets that were still open end at the reset, since it clears the bit and its last busy value.
    function void reset_config(longint m, longint time_ps);
      status[CAUSE_IDLE].close_at(m);
      for (int cause = 0; cause < CAUSES; cause++) begin
        status[cause].cut_after(m);
        status[cause].set_at(m, LEVEL_LOW, (cause == CAUSE_STREAM_ERROR || cause == CAUSE_BIST_DROP) ? time_ps : m);
        enable[cause].cut_after(m);
        enable[cause].set_at(m, LEVEL_LOW, m);
      end
    endfunction

    // Effect of an access acknowledged at edge a
    // A refused access sets the error bit and does nothing else. Bits 0, 7 and 8 clear at the acknowledge, and
    // bits 1 and 2 read 0 after edge a - 1 at the latest and not before edge a - 2.
    function void access_done(longint a, bit write, bit [11:0] address, bit [31:0] data, int refused,
                              longint request_ps, longint ack_ps);
      if (refused == LEVEL_HIGH) begin
        status[CAUSE_ERROR].set_at(a, LEVEL_HIGH, a);
        return;
      end
      if (refused == LEVEL_OPEN) begin
        if (status[CAUSE_ERROR].at(a) != LEVEL_HIGH || (write && address == ADDR_STATUS && data[STATUS_ERROR]))
          status[CAUSE_ERROR].set_at(a, LEVEL_OPEN, a);
        if (write && address == ADDR_STATUS) begin
          if (data[STATUS_BIST_END] && status[CAUSE_BIST_END].at(a) != LEVEL_LOW)
            status[CAUSE_BIST_END].add_ordered(a, a, LEVEL_OPEN, a, a);
          if (data[STATUS_IDLE] && status[CAUSE_IDLE].at(a) != LEVEL_LOW)
            status[CAUSE_IDLE].add_ordered(a, a, LEVEL_OPEN, a, a);
          for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
            if (data[CAUSE_BIT[cause]] && status[cause].at(a) != LEVEL_LOW) begin
              status[cause].add_ordered(a - 2, a - 1, LEVEL_OPEN, request_ps, ack_ps);
              pixel_flag[cause].add_ordered(request_ps, ack_ps, LEVEL_OPEN, request_ps, ack_ps);
            end
          end
        end
        return;
      end
      if (!write)
        return;
      if (address == ADDR_IRQ_ENABLE) begin
        for (int cause = 0; cause < CAUSES; cause++)
          enable[cause].set_at(a, level_of(data[CAUSE_BIT[cause]]), a);
      end
      if (address == ADDR_STATUS) begin
        if (data[STATUS_ERROR])
          status[CAUSE_ERROR].set_at(a, LEVEL_LOW, a);
        if (data[STATUS_BIST_END])
          status[CAUSE_BIST_END].add_ordered(a, a, LEVEL_LOW, a, a);
        if (data[STATUS_IDLE])
          status[CAUSE_IDLE].add_ordered(a, a, LEVEL_LOW, a, a);
        for (int cause = CAUSE_STREAM_ERROR; cause <= CAUSE_BIST_DROP; cause++) begin
          if (data[CAUSE_BIT[cause]]) begin
            status[cause].add_ordered(a - 2, a - 1, LEVEL_LOW, request_ps, ack_ps);
            pixel_flag[cause].add_ordered(request_ps, ack_ps, LEVEL_LOW, request_ps, ack_ps);
          end
        end
      end
    endfunction

    function string text(longint m);
      string line;
      line = "";
      for (int cause = 0; cause < CAUSES; cause++)
        line = {line, $sformatf(" bit %0d=%s en=%s;", CAUSE_BIT[cause], level_text(status[cause].at(m)),
                                level_text(enable[cause].at(m)))};
      return line;
    endfunction
  endclass

  // Register file of the configuration domain
  class dms_register_model;
    bit [1:0] mode;
    bit [WIDTH_BITS-1:0] width;
    bit [LAST_LINE_BITS-1:0] last_line;
    bit error;
    bit [31:0] irq_enable;

    function new();
      reset();
    endfunction

    function void reset();
      mode = 2'b00;
      width = WIDTH_BITS'(WIDTH_RESET);
      last_line = LAST_LINE_BITS'(LAST_LINE_RESET);
      error = 1'b0;
      irq_enable = '0;
    endfunction

    function bit width_valid(bit [31:0] value);
      return value >= 16 && value <= MAX_WIDTH && value % 8 == 0;
    endfunction

    function bit is_map(bit [11:0] address);
      return address[11:8] == 4'h1;
    endfunction

    // Refusal of an access, from the pixel domain's state
    function bit refused(bit write, bit [11:0] address, bit [31:0] data, pixel_state_t state);
      if (is_map(address))
        return state.in_reset || state.bist_running || state.swap_pending;
      if (!write)
        return 1'b0;
      case (address)
        ADDR_WIDTH: return !width_valid(data & WIDTH_MASK);
        ADDR_APPLY: return state.in_reset;
        ADDR_BIST: return data[0] && (state.in_reset || !state.idle || state.bist_running);
        ADDR_STATUS: return (data[STATUS_STREAM_ERROR] || data[STATUS_BIST_DROP]) && state.in_reset;
        default: return 1'b0;
      endcase
    endfunction

    // Effect of a write on the register file, returns the expected refusal
    function bit write(bit [11:0] address, bit [31:0] data, pixel_state_t state);
      bit refuse;
      refuse = refused(1'b1, address, data, state);
      if (!refuse) begin
        case (address)
          ADDR_MODE: mode = 2'(data & MODE_MASK);
          ADDR_WIDTH: width = WIDTH_BITS'(data & WIDTH_MASK);
          ADDR_LAST_LINE: last_line = LAST_LINE_BITS'(data & LAST_LINE_MASK);
          ADDR_IRQ_ENABLE: irq_enable = data & IRQ_ENABLE_MASK;
          ADDR_STATUS: if (data[STATUS_ERROR]) error = 1'b0;
          default: ;
        endcase
      end
      if (refuse)
        error = 1'b1;
      return refuse;
    endfunction

    function bit read_refused(bit [11:0] address, pixel_state_t state);
      bit refuse;
      refuse = refused(1'b0, address, '0, state);
      if (refuse)
        error = 1'b1;
      return refuse;
    endfunction

    // Read data of the registers held in the configuration domain
    function bit local_read(bit [11:0] address, output bit [31:0] data);
      data = '0;
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_MODE: data = {30'd0, mode};
        ADDR_WIDTH: data = 32'(width);
        ADDR_LAST_LINE: data = 32'(last_line);
        ADDR_APPLY: data = '0;
        ADDR_IRQ_ENABLE: data = irq_enable;
        ADDR_BIST: return 1'b0;
        ADDR_STATUS: return 1'b0;
        default: begin
          if (is_map(address))
            return 1'b0;
          data = '0;
        end
      endcase
      return 1'b1;
    endfunction

    function bit [LAST_LINE_BITS + WIDTH_BITS + 1:0] settings();
      return {last_line, width, mode[1], mode[0]};
    endfunction
  endclass

endpackage
