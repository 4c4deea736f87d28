// Reference model of the Bafa-RLD column decoder, with the encoder that makes its test chunks.
package bafa_model_pkg;

  // STREAM RECORDS
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
  } chunk_beat_t;

  typedef struct {
    logic [31:0] first;
    logic [31:0] last;
  } range_t;

  typedef struct {
    int          slots;
    bit          last;
    bit          error;
    int unsigned values [16];
    int          chunk;        // chunk number in the scenario
    int          run;          // run number in its chunk, -1 on the last beat
    int          range;        // range number in the scenario, -1 on the last beat
    bit          range_start;  // holds the first value of its range
  } value_beat_t;

  typedef struct {
    longint      start;
    longint      rows;         // clamped to the column end
    bit          packed_run;
    int unsigned value;
    int          data_offset;
  } run_t;

  localparam longint ROW_LIMIT = 64'h1_0000_0000;
  localparam int     CHUNK_BYTES = 4096;
  localparam int     OUTPUT_SLOTS = 16;

  function automatic longint unsigned width_mask(int width);
    return (64'h1 << width) - 1;
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps every run the same on every simulator.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned word();
      longint unsigned value = next();
      return value[63:32];
    endfunction

    function longint unsigned below(longint unsigned bound);
      if (bound == 0) begin
        return 0;
      end
      return next() % bound;
    endfunction

    function longint between(longint low, longint high);
      return low + longint'(below(longint'(high - low + 1)));
    endfunction

    function bit percent(int chance);
      return below(100) < longint'(chance);
    endfunction

    function int unsigned value(int width);
      return int'(next() & width_mask(width));
    endfunction
  endclass

  // CHUNK ENCODER
  class chunk_encoder;
    int           width;
    byte unsigned bytes [$];
    longint       rows;
    longint unsigned bit_buffer;
    int           bit_count;

    function new(int width);
      this.width = width;
      rows = 0;
      bit_buffer = 0;
      bit_count = 0;
    endfunction

    function int size();
      return bytes.size();
    endfunction

    function void raw(byte unsigned value);
      bytes.push_back(value);
    endfunction

    function void header(longint unsigned value);
      do begin
        byte unsigned low = byte'(value & 7'h7f);
        value = value >> 7;
        raw(value != 0 ? (low | 8'h80) : low);
      end while (value != 0);
    endfunction

    function void repeated(longint unsigned count, int unsigned value);
      header(count << 1);
      for (int index = 0; index < (width + 7) / 8; index++) begin
        raw(byte'(value >> (8 * index)));
      end
      rows += count;
    endfunction

    // Values go out LSB first, so a group of eight always ends on a byte boundary.
    function void packed_values(int unsigned values [$]);
      int groups = (values.size() + 7) / 8;
      header((longint'(groups) << 1) | 1);
      for (int index = 0; index < groups * 8; index++) begin
        longint unsigned value = index < values.size() ? values[index] : 0;
        bit_buffer = bit_buffer | ((value & width_mask(width)) << bit_count);
        bit_count += width;
        while (bit_count >= 8) begin
          raw(byte'(bit_buffer));
          bit_buffer = bit_buffer >> 8;
          bit_count -= 8;
        end
      end
      rows += longint'(groups) * 8;
    endfunction

    function void packed_random(random_source source, int groups);
      int unsigned values [$];
      for (int index = 0; index < groups * 8; index++) begin
        values.push_back(source.value(width));
      end
      packed_values(values);
    endfunction

    // Hybrid encoding of a value list. A stretch of at least `threshold` equal values becomes a
    // repeated run, and the rest goes into bit-packed runs of whole groups.
    function void value_list(int unsigned values [$], int threshold);
      int index = 0;
      while (index < values.size()) begin
        int stretch = repeat_length(values, index);
        if (stretch >= threshold) begin
          repeated(stretch, values[index]);
          index += stretch;
        end else begin
          int unsigned group [$];
          do begin
            for (int slot = 0; slot < 8 && index < values.size(); slot++) begin
              group.push_back(values[index]);
              index++;
            end
          end while (index < values.size() && repeat_length(values, index) < threshold && group.size() < 504);
          packed_values(group);
        end
      end
    endfunction

    function int repeat_length(int unsigned values [$], int index);
      int count = 1;
      while (index + count < values.size() && values[index + count] == values[index]) begin
        count++;
      end
      return count;
    endfunction
  endclass

  // RUN MIXES
  typedef enum int {
    MIX_MIXED,
    MIX_REPEATED,
    MIX_PACKED,
    MIX_LONG,
    MIX_SHORT
  } run_mix_e;

  // Fills an encoder with random runs of the chosen mix until about `budget` bytes are used.
  function automatic void random_runs(chunk_encoder encoder, random_source source, run_mix_e mix, int budget);
    int width = encoder.width;
    int value_bytes = (width + 7) / 8;
    forever begin
      bit packed_run;
      int groups;
      longint count;
      int room = budget - encoder.size();
      if (room < 2 + value_bytes) begin
        break;
      end
      case (mix)
        MIX_REPEATED: packed_run = source.percent(15);
        MIX_PACKED:   packed_run = source.percent(85);
        default:      packed_run = source.percent(50);
      endcase
      if (packed_run) begin
        case (mix)
          MIX_LONG:  groups = int'(source.between(8, 120));
          MIX_SHORT: groups = int'(source.between(0, 2));
          default:   groups = int'(source.between(1, 24));
        endcase
        if (width != 0 && 3 + groups * width > room) begin
          groups = (room - 3) / width;
        end
        if (groups < 0) begin
          break;
        end
        encoder.packed_random(source, groups);
      end else begin
        case (mix)
          MIX_LONG:  count = source.between(100, 5000);
          MIX_SHORT: count = source.between(0, 3);
          default:   count = source.between(1, 200);
        endcase
        encoder.repeated(count, source.value(width));
      end
    end
  endfunction

  // STREAM BUILDER
  class stream_builder;
    random_source source;
    chunk_beat_t  beats [$];
    range_t       ranges [$];
    int           keep_noise_percent;   // last beats with stray tkeep bits above the first zero

    function new(random_source source);
      this.source = source;
      keep_noise_percent = 0;
    endfunction

    function logic [255:0] noise();
      logic [255:0] value;
      for (int index = 0; index < 4; index++) begin
        value[64 * index +: 64] = source.next();
      end
      return value;
    endfunction

    // The bits that the format ignores carry noise.
    function void configuration(int width, longint base, longint count, bit last = 1'b1);
      chunk_beat_t beat;
      beat.data = noise();
      beat.data[5:0] = width[5:0];
      beat.data[63:32] = base[31:0];
      beat.data[95:64] = count[31:0];
      beat.keep = source.word();
      beat.last = last;
      beat.user = 1'b1;
      beats.push_back(beat);
    endfunction

    // A chunk of any length, longer than 4 KB included. With `closed` low the packet has no tlast.
    function void chunk(byte unsigned bytes [$], bit closed = 1'b1);
      int beat_count = bytes.size() == 0 ? 1 : (bytes.size() + 31) / 32;
      for (int beat_index = 0; beat_index < beat_count; beat_index++) begin
        chunk_beat_t beat;
        beat.data = noise();
        beat.keep = '0;
        for (int lane = 0; lane < 32; lane++) begin
          int position = 32 * beat_index + lane;
          if (position < bytes.size()) begin
            beat.data[8 * lane +: 8] = bytes[position];
            beat.keep[lane] = 1'b1;
          end
        end
        beat.last = closed && beat_index == beat_count - 1;
        beat.user = 1'b0;
        if (beat.last && beat.keep != '1 && source.percent(keep_noise_percent)) begin
          int kept = bytes.size() - 32 * beat_index;
          beat.keep = beat.keep | (source.word() & ~((32'h2 << kept) - 1));
        end
        beats.push_back(beat);
      end
    endfunction

    // A last beat that adds no byte, as after a packet of exactly 4,096 bytes.
    function void empty_last_beat();
      chunk_beat_t beat;
      beat.data = noise();
      beat.keep = source.word() & 32'hFFFF_FFFE;
      beat.last = 1'b1;
      beat.user = 1'b0;
      beats.push_back(beat);
    endfunction

    // A chunk whose beat `partial_beat` (not its last) keeps only `kept` low bytes.
    function void chunk_with_partial_beat(byte unsigned bytes [$], int partial_beat, int kept);
      int first = beats.size();
      chunk(bytes);
      beats[first + partial_beat].keep = (32'h1 << kept) - 1;
    endfunction

    function void range(longint first, longint last);
      range_t value;
      value.first = first[31:0];
      value.last = last[31:0];
      ranges.push_back(value);
    endfunction
  endclass

  // DECODED CHUNKS AND COLUMNS
  class chunk_record;
    int           number;
    byte unsigned bytes [$];
    bit           input_error;
    run_t         runs [$];
    bit           error;
    longint       start_row;
    longint       end_row;

    function new();
      number = 0;
      input_error = 1'b0;
      error = 1'b0;
      start_row = 0;
      end_row = 0;
    endfunction
  endclass

  class column_record;
    int           width;
    longint       row_base;
    longint       column_end;
    bit           column_error;
    chunk_record  chunks [$];
    int           range_numbers [$];   // ranges that select rows, closing range excluded
    bit           closed;

    function new();
      width = 0;
      row_base = 0;
      column_end = 0;
      column_error = 1'b0;
      closed = 1'b0;
    endfunction
  endclass

  // REFERENCE MODEL
  class reference_model;
    int           lanes;
    column_record columns [$];
    value_beat_t  expected [$];
    int           chunk_count;
    longint       value_count;
    int           error_count;
    string        problem;

    function new(int lanes);
      this.lanes = lanes;
      chunk_count = 0;
      value_count = 0;
      error_count = 0;
      problem = "";
    endfunction

    // Beats as the chunk input takes them after a reset, when chunk beats wait for a configuration beat.
    function void parse(chunk_beat_t beats [$]);
      typedef enum int {NO_COLUMN, BETWEEN, IN_CHUNK, DISCARD} parse_state_e;
      parse_state_e state = NO_COLUMN;
      chunk_record  current;
      columns.delete();
      chunk_count = 0;
      foreach (beats[index]) begin
        chunk_beat_t beat = beats[index];

        // configuration beat
        if (beat.user) begin
          column_record column = new();
          if (state == IN_CHUNK) begin
            current.input_error = 1'b1;
            close_chunk(current);
          end
          column.width = int'(beat.data[5:0]);
          column.row_base = longint'(beat.data[63:32]);
          column.column_end = column.row_base + longint'(beat.data[95:64]);
          column.column_error = column.width > 32 || column.column_end >= ROW_LIMIT;
          column.closed = 1'b0;
          columns.push_back(column);
          state = BETWEEN;
          continue;
        end

        // chunk beats
        case (state)
          NO_COLUMN: ;
          DISCARD: begin
            if (beat.last) begin
              state = BETWEEN;
            end
          end
          default: begin
            int kept = 0;
            bit cut = 1'b0;
            if (state == BETWEEN) begin
              current = new();
              state = IN_CHUNK;
            end
            while (kept < 32 && beat.keep[kept]) begin
              kept++;
            end
            for (int lane = 0; lane < kept; lane++) begin
              if (current.bytes.size() < CHUNK_BYTES) begin
                current.bytes.push_back(beat.data[8 * lane +: 8]);
              end else begin
                cut = 1'b1;
              end
            end
            if (cut || (!beat.last && beat.keep != '1)) begin
              current.input_error = 1'b1;
              close_chunk(current);
              state = beat.last ? BETWEEN : DISCARD;
            end else if (beat.last) begin
              close_chunk(current);
              state = BETWEEN;
            end
          end
        endcase
      end
    endfunction

    function void close_chunk(chunk_record chunk);
      chunk.number = chunk_count;
      chunk_count++;
      columns[$].chunks.push_back(chunk);
    endfunction

    // Window-and-pointer walk of one chunk, with the row cursor and sticky error of its column.
    function void walk(column_record column, chunk_record chunk, ref longint cursor, ref bit sticky);
      int     width = column.width;
      int     position = 0;
      int     length = chunk.bytes.size();
      bit     fault = 1'b0;
      chunk.start_row = cursor;
      chunk.runs.delete();
      if (column.column_error || sticky) begin
        chunk.error = 1'b1;
        chunk.end_row = cursor;
        sticky = 1'b1;
        return;
      end
      while (position < length) begin
        longint unsigned header = 0;
        int     header_bytes = 0;
        longint payload;
        longint rows;
        longint run_end;
        run_t   run;

        // varint header
        forever begin
          byte unsigned value;
          if (position + header_bytes >= length) begin
            fault = 1'b1;
            break;
          end
          value = chunk.bytes[position + header_bytes];
          header = header | (longint'(value & 8'h7f) << (7 * header_bytes));
          header_bytes++;
          if (!value[7]) begin
            break;
          end
          if (header_bytes == 5) begin
            fault = 1'b1;
            break;
          end
        end
        if (fault) begin
          break;
        end

        // run size
        run.packed_run = header[0];
        if (run.packed_run) begin
          longint groups = longint'(header >> 1);
          if (width != 0 && groups >= 4096) begin
            fault = 1'b1;
            break;
          end
          payload = groups * width;
          rows = groups * 8;
        end else begin
          payload = (width + 7) / 8;
          rows = longint'(header >> 1);
        end
        if (position + header_bytes + payload > length) begin
          fault = 1'b1;
          break;
        end

        // rows against the column end
        run_end = cursor + rows;
        if (run_end > column.column_end + 7) begin
          fault = 1'b1;
          break;
        end
        run.start = cursor;
        run.rows = (run_end < column.column_end ? run_end : column.column_end) - cursor;
        run.data_offset = position + header_bytes;
        run.value = 0;
        if (!run.packed_run) begin
          longint unsigned value = 0;
          for (int index = 0; index < payload; index++) begin
            value = value | (longint'(chunk.bytes[run.data_offset + index]) << (8 * index));
          end
          run.value = int'(value & width_mask(width));
        end
        chunk.runs.push_back(run);
        cursor = run.start + run.rows;
        position += header_bytes + int'(payload);
      end
      chunk.error = fault || chunk.input_error;
      sticky = sticky || chunk.error;
      chunk.end_row = cursor;
    endfunction

    function int unsigned packed_value(chunk_record chunk, run_t run, int width, longint row);
      longint bit_position = 8 * longint'(run.data_offset) + (row - run.start) * width;
      int     first_byte = int'(bit_position >> 3);
      longint unsigned window = 0;
      for (int index = 0; index < 5; index++) begin
        if (first_byte + index < chunk.bytes.size()) begin
          window = window | (longint'(chunk.bytes[first_byte + index]) << (8 * index));
        end
      end
      return int'((window >> bit_position[2:0]) & width_mask(width));
    endfunction

    function int values_per_beat(bit packed_run, int width);
      if (!packed_run || width == 0) begin
        return lanes;
      end
      return lanes < 256 / width ? lanes : 256 / width;
    endfunction

    // Expected value beats for a whole scenario, from the beats and ranges as the block will take them.
    // Only with `open_end` may the last column go without a closing range, and then it has no chunk.
    function void predict(chunk_beat_t beats [$], range_t ranges [$], bit open_end = 1'b0);
      int next_range = 0;
      bit started [int];
      parse(beats);
      expected.delete();
      value_count = 0;
      error_count = 0;
      problem = "";

      // ranges of each column, up to its closing range
      foreach (columns[column_index]) begin
        column_record column = columns[column_index];
        while (next_range < ranges.size()) begin
          longint first = longint'(ranges[next_range].first);
          longint last = longint'(ranges[next_range].last);
          if (first >= column.column_end || first == ROW_LIMIT - 1) begin
            column.closed = 1'b1;
            next_range++;
            break;
          end
          if (last >= first) begin
            column.range_numbers.push_back(next_range);
          end
          next_range++;
        end
        if (!column.closed && problem == "" &&
            !(open_end && column_index == columns.size() - 1 && column.chunks.size() == 0)) begin
          $sformat(problem, "column %0d (end %0h) has no closing range, last range %0h..%0h", column_index,
                   column.column_end, ranges[ranges.size() - 1].first, ranges[ranges.size() - 1].last);
        end
      end
      if (next_range != ranges.size() && problem == "") begin
        $sformat(problem, "%0d ranges follow the last closing range", ranges.size() - next_range);
      end

      // chunks in order
      foreach (columns[column_index]) begin
        column_record column = columns[column_index];
        longint cursor = column.row_base;
        bit     sticky = 1'b0;
        foreach (column.chunks[chunk_index]) begin
          chunk_record chunk = column.chunks[chunk_index];
          int          lowest = 0;
          value_beat_t closing;
          walk(column, chunk, cursor, sticky);
          foreach (chunk.runs[run_index]) begin
            run_t   run = chunk.runs[run_index];
            longint run_last = run.start + run.rows - 1;
            if (run.rows == 0) begin
              continue;
            end
            while (lowest < column.range_numbers.size() &&
                   longint'(ranges[column.range_numbers[lowest]].last) < run.start) begin
              lowest++;
            end
            for (int slot = lowest; slot < column.range_numbers.size(); slot++) begin
              int     number = column.range_numbers[slot];
              longint first = longint'(ranges[number].first);
              longint last = longint'(ranges[number].last);
              longint low = first > run.start ? first : run.start;
              longint high = last < run_last ? last : run_last;
              int     per_beat = values_per_beat(run.packed_run, column.width);
              if (first > run_last) begin
                break;
              end
              for (longint row = low; row <= high; row += per_beat) begin
                value_beat_t beat;
                beat.slots = high - row + 1 < per_beat ? int'(high - row + 1) : per_beat;
                beat.last = 1'b0;
                beat.error = 1'b0;
                beat.chunk = chunk.number;
                beat.run = run_index;
                beat.range = number;
                beat.range_start = !started.exists(number);
                started[number] = 1'b1;
                for (int slot_index = 0; slot_index < OUTPUT_SLOTS; slot_index++) begin
                  beat.values[slot_index] = 0;
                end
                for (int slot_index = 0; slot_index < beat.slots; slot_index++) begin
                  beat.values[slot_index] = run.packed_run ?
                      packed_value(chunk, run, column.width, row + slot_index) : run.value;
                end
                value_count += beat.slots;
                expected.push_back(beat);
              end
            end
          end
          closing.slots = 0;
          closing.last = 1'b1;
          closing.error = chunk.error;
          closing.chunk = chunk.number;
          closing.run = -1;
          closing.range = -1;
          closing.range_start = 1'b0;
          for (int slot_index = 0; slot_index < OUTPUT_SLOTS; slot_index++) begin
            closing.values[slot_index] = 0;
          end
          error_count += chunk.error;
          expected.push_back(closing);
        end
      end
    endfunction

    // All values of a chunk in row order, for the encoder's own check.
    function void chunk_values(int column_index, int chunk_index, ref int unsigned values [$]);
      column_record column = columns[column_index];
      chunk_record  chunk = column.chunks[chunk_index];
      values.delete();
      foreach (chunk.runs[run_index]) begin
        run_t run = chunk.runs[run_index];
        for (longint row = run.start; row < run.start + run.rows; row++) begin
          values.push_back(run.packed_run ? packed_value(chunk, run, column.width, row) : run.value);
        end
      end
    endfunction
  endclass

endpackage
