module rodna_case_gen;

  import rodna_pkg::*;
  import rodna_model_pkg::*;

  class case_builder;

    string name;
    int unsigned random_state;
    logic [51:0] stream [$];
    logic [63:0] pictures [$];
    logic [63:0] initial_memory [longint unsigned];
    longint unsigned bases [4];
    rodna_model model;
    int structure;
    int coding;
    int width;
    int height;
    int far_percent;

    function new(string case_name, int unsigned seed, int case_width, int case_height);
      name = case_name;
      random_state = seed;
      width = case_width;
      height = case_height;
      far_percent = 0;
      model = new();
      for (int n = 0; n < 4; n++) begin
        bases[n] = 64'h100 + 64'h500 * n + 8 * n;
        model.buffer_base[n] = bases[n];
        load_buffer(n);
      end
    endfunction

    // xorshift32, so every simulator gives the same cases
    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function int chance(int percent);
      return (range(0, 99) < percent) ? 1 : 0;
    endfunction

    function int triangle(int position, int period);
      int phase;
      phase = position % (2 * period);
      return (phase < period) ? phase : 2 * period - phase;
    endfunction

    // smooth picture content of buffer n, component 0 luma, 1 Cb, 2 Cr
    function int smooth(int n, int component, int x, int y);
      int value;
      case (component)
        0: value = 24 + triangle(4 * x + 37 * n + 300, 90) + triangle(3 * y + (2 * x) / 3 + 23 * n + 300, 70);
        1: value = 70 + triangle(6 * x + 5 * y + 13 * n + 300, 60) + triangle(2 * y + 31 * n, 40);
        default: value = 60 + triangle(5 * x + 3 * y + 29 * n + 300, 80) + triangle(7 * y + x + 11 * n, 30);
      endcase
      return value;
    endfunction

    function void store(longint unsigned address, logic [63:0] word);
      initial_memory[address] = word;
      model.memory[address] = word;
    endfunction

    function void load_buffer(int n);
      for (int y = 0; y < 8 * height; y++) begin
        for (int x = 0; x < width; x++) begin
          logic [63:0] word;
          for (int b = 0; b < 8; b++) begin
            word[8 * b +: 8] = 8'(clamp(smooth(n, 0, 8 * x + b, y) + range(-6, 6), 0, 255));
          end
          store(bases[n] + longint'(y) * width + x, word);
        end
      end
      for (int y = 0; y < 4 * height; y++) begin
        for (int x = 0; x < width; x++) begin
          logic [63:0] word;
          for (int b = 0; b < 4; b++) begin
            word[8 * b +: 8] = 8'(clamp(smooth(n, 1, 4 * x + b, y) + range(-4, 4), 0, 255));
            word[8 * b + 32 +: 8] = 8'(clamp(smooth(n, 2, 4 * x + b, y) + range(-4, 4), 0, 255));
          end
          store(bases[n] + longint'(8 * height + y) * width + x, word);
        end
      end
    endfunction

    function void beat(logic [1:0] kind, logic last, logic [47:0] data);
      logic [51:0] entry;
      int taken;
      entry = {1'b0, kind, last, data};
      stream.push_back(entry);
      taken = model.picture_count;
      model.beat(kind, last, data);

      // each taken picture header, with the writes of every picture before it
      if (model.picture_count != taken) begin
        pictures.push_back({32'(stream.size() - 1), 32'(model.writes.size())});
      end
    endfunction

    function void picture(int picture_structure, int picture_coding, int second_field,
                          int destination, int forward, int backward);
      logic [47:0] data;
      data = '0;
      data[1:0] = 2'(picture_structure);
      data[3:2] = 2'(picture_coding);
      data[4] = 1'(second_field);
      data[6:5] = 2'(destination);
      data[8:7] = 2'(forward);
      data[10:9] = 2'(backward);
      data[17:11] = 7'(width);
      data[24:18] = 7'(height);
      structure = picture_structure;
      coding = picture_coding;
      beat(KIND_PICTURE, 0, data);
    endfunction

    function logic [47:0] header_data(int x, int y, int intra, int forward, int backward,
                                      int motion, int dct_type, int pattern);
      logic [47:0] data;
      data = '0;
      data[6:0] = 7'(x);
      data[13:7] = 7'(y);
      data[14] = 1'(intra);
      data[15] = 1'(forward);
      data[16] = 1'(backward);
      data[18:17] = 2'(motion);
      data[19] = 1'(dct_type);
      data[25:20] = 6'(pattern);
      return data;
    endfunction

    function logic [47:0] vector_data(int horizontal, int vertical, int field_select);
      logic [47:0] data;
      data = '0;
      data[12:0] = 13'(horizontal);
      data[25:13] = 13'(vertical);
      data[26] = 1'(field_select);
      return data;
    endfunction

    // one vector component, mostly near, sometimes far outside the picture
    function int component_value();
      if (chance(far_percent) != 0) begin
        return range(-900, 900);
      end
      return 16 * range(-3, 3) + range(0, 15);
    endfunction

    function void vector(int field_select);
      beat(KIND_VECTOR, 0, vector_data(component_value(), component_value(), field_select));
    endfunction

    // 16 coefficient beats, corner given, the other coefficients random
    function void coefficient_block(int corner [4][4], int last_beat, int mark_last);
      coefficient_beats(corner, 0, last_beat, mark_last);
    endfunction

    function void coefficient_beats(int corner [4][4], int first_beat, int last_beat, int mark_last);
      for (int k = first_beat; k <= last_beat; k++) begin
        logic [47:0] data;
        for (int n = 0; n < 4; n++) begin
          int value;
          if (k % 2 == 0 && k < 8) begin
            value = corner[k / 2][n];
          end else begin
            value = range(-200, 200);
          end
          data[12 * n +: 12] = 12'(value);
        end
        beat(KIND_COEF, (k == last_beat && mark_last != 0) ? 1 : 0, data);
      end
    endfunction

    function void random_corner(int intra, int mean, ref int corner [4][4]);
      int style;
      style = range(0, 99);
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          if (style < 3) begin
            corner[u][v] = (range(0, 1) != 0) ? 2047 : -2048;
          end else if (chance(40) != 0) begin
            corner[u][v] = 0;
          end else begin
            corner[u][v] = range(-40, 40);
          end
        end
      end
      if (style >= 3) begin
        corner[0][0] = (intra != 0) ? 8 * mean + range(-12, 12) : range(-80, 80);
      end
    endfunction

    function void blocks(int intra, int pattern, int x, int y);
      for (int block = 0; block < 6; block++) begin
        int corner [4][4];
        int mean;
        if (intra == 0 && pattern[block] == 0) begin
          continue;
        end
        if (block < 4) begin
          mean = smooth(1, 0, 16 * x + 8 * (block % 2), 16 * y + 8 * (block / 2));
        end else begin
          mean = smooth(1, block - 3, 8 * x, 8 * y);
        end
        random_corner(intra, mean, corner);
        coefficient_block(corner, 15, 1);
      end
    endfunction

    function void intra_macroblock(int x, int y);
      int dct_type;
      dct_type = (structure == 3) ? range(0, 1) : 0;
      beat(KIND_MB, 0, header_data(x, y, 1, 0, 0, 0, dct_type, 0));
      blocks(1, 63, x, y);
    endfunction

    // field selects of the vectors of one direction, by the dual prime parity rule
    function int field_select_of(int motion, int index);
      int parity;
      if (motion != 3) begin
        return range(0, 1);
      end
      if (structure == 3) begin
        return (index < 2) ? index : 3 - index;
      end
      parity = structure - 1;
      return (index == 0) ? parity : 1 - parity;
    endfunction

    function void inter_macroblock(int x, int y, int forward, int backward, int motion,
                                   int dct_type, int pattern);
      int count;
      beat(KIND_MB, 0, header_data(x, y, 0, forward, backward, motion, dct_type, pattern));
      count = vectors_per_direction(structure, motion);
      for (int direction = 0; direction < forward + backward; direction++) begin
        for (int index = 0; index < count; index++) begin
          vector(field_select_of(motion, index));
        end
      end
      blocks(0, pattern, x, y);
    endfunction

    function int random_pattern();
      if (chance(40) != 0) begin
        return 63;
      end
      return range(0, 63);
    endfunction

    // a macroblock of any kind that the picture allows
    function void random_macroblock(int x, int y);
      int kind;
      int dct_type;
      int forward;
      int backward;
      int motion;
      kind = range(0, 99);
      dct_type = (structure == 3) ? range(0, 1) : 0;
      if (coding == 1 || kind < 12) begin
        intra_macroblock(x, y);
        return;
      end
      if (coding == 2) begin
        if (kind < 24) begin
          inter_macroblock(x, y, 0, 0, 0, dct_type, random_pattern());
          return;
        end
        forward = 1;
        backward = 0;
        motion = range(1, 3);
      end else begin
        forward = range(0, 1);
        backward = (forward == 0) ? 1 : range(0, 1);
        motion = range(1, 2);
      end
      inter_macroblock(x, y, forward, backward, motion, dct_type, random_pattern());
    endfunction

    function void random_picture(int picture_structure, int picture_coding, int second_field,
                                 int destination, int forward, int backward);
      int rows;
      picture(picture_structure, picture_coding, second_field, destination, forward, backward);
      rows = (picture_structure == 3) ? height : height / 2;
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < width; x++) begin
          random_macroblock(x, y);
        end
      end
    endfunction

    function void write_files(string folder);
      int file;
      longint unsigned previous;
      logic [95:0] expected;
      logic [63:0] configuration;
      int words;

      file = $fopen({folder, "/stream.hex"}, "w");
      foreach (stream[k]) begin
        $fdisplay(file, "%h", stream[k]);
      end
      $fdisplay(file, "%h", {52{1'b1}});
      $fclose(file);

      file = $fopen({folder, "/memory.hex"}, "w");
      previous = 0;
      words = 0;
      foreach (initial_memory[address]) begin
        if (words == 0 || address != previous + 1) begin
          $fdisplay(file, "@%0h", address);
        end
        $fdisplay(file, "%h", initial_memory[address]);
        previous = address;
        words++;
      end
      $fclose(file);

      file = $fopen({folder, "/config.hex"}, "w");
      for (int n = 0; n < 4; n++) begin
        configuration = {32'h20 + 32'(4 * n), 32'(bases[n] << 3)};
        $fdisplay(file, "%h", configuration);
      end
      configuration = {32'h4, 32'h1};
      $fdisplay(file, "%h", configuration);
      $fdisplay(file, "%h", {64{1'b1}});
      $fclose(file);

      file = $fopen({folder, "/expected.hex"}, "w");
      foreach (model.writes[k]) begin
        expected = {3'b0, 29'(model.writes[k].address), model.writes[k].data};
        $fdisplay(file, "%h", expected);
      end
      $fdisplay(file, "%h", {96{1'b1}});
      $fclose(file);

      file = $fopen({folder, "/pictures.hex"}, "w");
      foreach (pictures[k]) begin
        $fdisplay(file, "%h", pictures[k]);
      end
      $fdisplay(file, "%h", {64{1'b1}});
      $fclose(file);

      file = $fopen({folder, "/errors.hex"}, "w");
      $fdisplay(file, "%h", 32'(model.error_count));
      $fclose(file);

      $display("%s: %0d beats, %0d pictures, %0d macroblocks, %0d writes, %0d stream errors, %0d memory words",
               name, stream.size(), model.picture_count, model.macroblock_count, model.writes.size(),
               model.error_count, words);
    endfunction

  endclass

  string output_folder;

  // sustained bidirectional frame prediction, every phase
  function automatic void workload();
    case_builder builder;
    int index;
    builder = new("workload", 32'h5eed0001, 8, 4);
    builder.picture(3, 3, 0, 2, 0, 1);
    index = 0;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) begin
        builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 1, 1, 2, 0, 63));
        for (int direction = 0; direction < 2; direction++) begin
          int phase_x;
          int phase_y;
          phase_x = (5 * index + 3 * direction) % 16;
          phase_y = (3 * index + 7 * direction + index / 16) % 16;
          builder.beat(KIND_VECTOR, 0, builder.vector_data(16 * builder.range(-3, 3) + phase_x,
                                                           16 * builder.range(-3, 3) + phase_y, 0));
        end
        builder.blocks(0, 63, x, y);
        index++;
      end
    end
    builder.write_files({output_folder, "/workload"});
  endfunction

  // I, P and B frame pictures with every macroblock type
  function automatic void mixed();
    case_builder builder;
    builder = new("mixed", 32'h5eed0002, 6, 4);
    builder.far_percent = 15;
    builder.random_picture(3, 1, 0, 0, 0, 0);

    builder.picture(3, 2, 0, 1, 0, 0);
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 6; x++) begin
        int corner_reach;
        corner_reach = 0;
        // the first macroblock reads the corner that the I picture writes last
        if (x == 0 && y == 0) begin
          corner_reach = 1;
        end
        if (x == 5 && y == 3) begin
          corner_reach = -1;
        end
        if (corner_reach != 0) begin
          // whole region beyond the corner of the picture
          builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 1, 0, 2, 1, 63));
          builder.beat(KIND_VECTOR, 0, builder.vector_data(corner_reach * 517, corner_reach * 389, 0));
          builder.blocks(0, 63, x, y);
        end else begin
          builder.random_macroblock(x, y);
        end
      end
    end

    // and so does the B picture's first, backward from the P picture's last
    builder.picture(3, 3, 0, 2, 0, 1);
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 6; x++) begin
        if (x == 0 && y == 0) begin
          builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 0, 1, 2, 0, 63));
          builder.beat(KIND_VECTOR, 0, builder.vector_data(517, 389, 0));
          builder.blocks(0, 63, x, y);
        end else begin
          builder.random_macroblock(x, y);
        end
      end
    end

    builder.write_files({output_folder, "/mixed"});
  endfunction

  // field pictures, the second field of a P frame reading its first field
  function automatic void fields();
    case_builder builder;
    builder = new("fields", 32'h5eed0003, 6, 4);
    builder.far_percent = 5;
    builder.random_picture(1, 1, 0, 2, 0, 0);

    builder.picture(2, 2, 1, 2, 0, 0);
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 6; x++) begin
        int kind;
        int pattern;
        kind = (6 * y + x) % 6;
        case (kind)
          0: begin
            pattern = builder.random_pattern();
            builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 1, 0, 1, 0, pattern));
            builder.vector(0);
            builder.blocks(0, pattern, x, y);
          end
          1: begin
            builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 1, 0, 1, 0, 63));
            builder.vector(1);
            builder.blocks(0, 63, x, y);
          end
          2: begin
            pattern = builder.random_pattern();
            builder.beat(KIND_MB, 0, builder.header_data(x, y, 0, 1, 0, 2, 0, pattern));
            builder.vector(y);
            builder.vector(1 - y);
            builder.blocks(0, pattern, x, y);
          end
          3: begin
            builder.inter_macroblock(x, y, 1, 0, 3, 0, builder.random_pattern());
          end
          4: begin
            builder.inter_macroblock(x, y, 0, 0, 0, 0, builder.random_pattern());
          end
          default: begin
            builder.random_macroblock(x, y);
          end
        endcase
      end
    end

    builder.random_picture(1, 3, 0, 3, 0, 2);
    builder.random_picture(2, 3, 1, 3, 0, 2);
    builder.write_files({output_folder, "/fields"});
  endfunction

  // each malformed stream case, followed by valid macroblocks
  function automatic void malformed();
    case_builder builder;
    int corner [4][4];
    logic [47:0] header;
    builder = new("malformed", 32'h5eed0004, 4, 2);

    // beats before the first picture header
    builder.beat(KIND_MB, 0, builder.header_data(0, 0, 1, 0, 0, 0, 0, 63));
    builder.beat(KIND_VECTOR, 0, builder.vector_data(3, 5, 0));
    builder.beat(KIND_COEF, 0, 48'h001002003004);
    builder.random_picture(3, 1, 0, 0, 0, 0);

    // rejected picture headers, each followed by beats to discard and a valid picture
    for (int fault = 0; fault < 5; fault++) begin
      header = '0;
      header[1:0] = 2'd3;
      header[3:2] = 2'd2;
      header[6:5] = 2'd1;
      header[17:11] = 7'd4;
      header[24:18] = 7'd2;
      case (fault)
        0: header[1:0] = 2'd0;
        1: header[3:2] = 2'd0;
        2: header[17:11] = 7'd1;
        3: header[24:18] = 7'd0;
        default: begin
          header[1:0] = 2'd1;
          header[24:18] = 7'd3;
        end
      endcase
      builder.beat(KIND_PICTURE, 0, header);
      builder.beat(KIND_MB, 0, builder.header_data(1, 0, 0, 1, 0, 2, 0, 3));
      builder.beat(KIND_VECTOR, 0, builder.vector_data(40, -24, 0));
      builder.blocks(0, 3, 1, 0);
      builder.picture(3, 2, 0, 1, 0, 0);
      builder.random_macroblock(fault % 4, fault % 2);
      builder.random_macroblock((fault + 1) % 4, 1);
    end

    // macroblocks to discard in a P picture
    builder.picture(3, 2, 0, 1, 0, 0);
    builder.inter_macroblock(4, 0, 1, 0, 2, 0, 63);
    builder.inter_macroblock(0, 0, 1, 0, 2, 0, 17);
    builder.inter_macroblock(1, 2, 1, 0, 1, 1, 63);
    builder.inter_macroblock(1, 0, 1, 0, 1, 1, 5);
    builder.inter_macroblock(2, 0, 0, 1, 2, 0, 63);
    builder.inter_macroblock(2, 0, 1, 0, 2, 1, 63);
    builder.inter_macroblock(3, 0, 0, 1, 3, 0, 63);
    builder.inter_macroblock(3, 0, 1, 0, 3, 0, 63);
    builder.beat(KIND_MB, 0, builder.header_data(0, 1, 0, 1, 0, 0, 0, 63));
    builder.beat(KIND_VECTOR, 0, builder.vector_data(17, 9, 0));
    builder.blocks(0, 63, 0, 1);
    builder.inter_macroblock(0, 1, 0, 0, 0, 0, 63);

    // macroblocks to discard in an I and a B picture
    builder.picture(3, 1, 0, 2, 0, 0);
    builder.inter_macroblock(1, 1, 1, 0, 2, 0, 63);
    builder.intra_macroblock(1, 1);
    builder.picture(3, 3, 0, 3, 0, 1);
    builder.inter_macroblock(2, 1, 0, 0, 2, 0, 63);
    builder.inter_macroblock(2, 1, 1, 1, 2, 0, 63);
    builder.inter_macroblock(3, 1, 1, 0, 3, 0, 63);
    builder.inter_macroblock(3, 1, 0, 1, 1, 1, 63);

    // beats of an unexpected kind
    builder.picture(3, 2, 0, 1, 0, 0);
    builder.beat(KIND_COEF, 0, 48'h00a00b00c00d);
    builder.beat(KIND_VECTOR, 0, builder.vector_data(8, 8, 0));
    builder.beat(KIND_MB, 0, builder.header_data(0, 0, 0, 1, 0, 1, 0, 48));
    builder.beat(KIND_COEF, 0, 48'h00100200300f);
    builder.vector(0);
    builder.beat(KIND_COEF, 1, 48'h00100200300f);
    builder.vector(1);
    builder.random_corner(0, 0, corner);
    builder.coefficient_beats(corner, 0, 5, 0);
    builder.beat(KIND_VECTOR, 0, builder.vector_data(8, 8, 0));
    builder.coefficient_beats(corner, 6, 15, 1);
    builder.beat(KIND_VECTOR, 0, builder.vector_data(8, 8, 0));
    builder.random_corner(0, 0, corner);
    builder.coefficient_block(corner, 15, 1);
    builder.beat(KIND_COEF, 0, 48'h000000000000);
    builder.beat(KIND_VECTOR, 0, builder.vector_data(8, 8, 0));
    builder.random_macroblock(1, 0);

    // early and missing ed_last
    builder.beat(KIND_MB, 0, builder.header_data(2, 0, 0, 1, 0, 2, 1, 7));
    builder.vector(0);
    builder.random_corner(0, 0, corner);
    builder.coefficient_block(corner, 5, 1);
    builder.random_corner(0, 0, corner);
    builder.coefficient_block(corner, 0, 1);
    builder.random_corner(0, 0, corner);
    builder.coefficient_block(corner, 15, 0);
    builder.random_macroblock(3, 0);

    // headers while vectors or blocks are still expected
    builder.beat(KIND_MB, 0, builder.header_data(0, 1, 0, 1, 0, 1, 1, 63));
    builder.vector(1);
    builder.beat(KIND_MB, 0, builder.header_data(1, 1, 0, 1, 0, 2, 0, 45));
    builder.vector(0);
    builder.blocks(0, 5, 1, 1);
    builder.random_macroblock(2, 1);
    builder.beat(KIND_MB, 0, builder.header_data(3, 1, 0, 1, 0, 3, 0, 0));
    builder.vector(0);
    builder.vector(1);
    builder.picture(3, 2, 0, 2, 1, 0);
    builder.random_macroblock(3, 1);
    builder.beat(KIND_MB, 0, builder.header_data(0, 0, 0, 1, 0, 2, 0, 0));
    builder.picture(3, 3, 0, 3, 1, 2);
    builder.random_macroblock(0, 0);
    builder.random_macroblock(1, 1);

    builder.random_macroblock(3, 1);

    // headers in the middle of a block and between the blocks of an intra
    // macroblock, after a P macroblock with no direction and no blocks
    builder.picture(3, 2, 0, 0, 3, 0);
    builder.inter_macroblock(0, 0, 0, 0, 0, 0, 0);
    builder.beat(KIND_MB, 0, builder.header_data(1, 0, 0, 1, 0, 2, 0, 63));
    builder.vector(0);
    builder.random_corner(0, 0, corner);
    builder.coefficient_block(corner, 15, 1);
    builder.random_corner(0, 0, corner);
    builder.coefficient_beats(corner, 0, 2, 0);
    builder.beat(KIND_MB, 0, builder.header_data(2, 0, 1, 0, 0, 0, 0, 0));
    for (int block = 0; block < 2; block++) begin
      builder.random_corner(1, 120, corner);
      builder.coefficient_block(corner, 15, 1);
    end
    builder.random_corner(1, 120, corner);
    builder.coefficient_beats(corner, 0, 4, 0);
    builder.beat(KIND_MB, 0, builder.header_data(3, 0, 1, 0, 0, 0, 0, 0));
    for (int block = 0; block < 3; block++) begin
      builder.random_corner(1, 120, corner);
      builder.coefficient_block(corner, 15, 1);
    end
    builder.random_macroblock(3, 1);

    // three I pictures and an empty one, so the next header must wait; the
    // stream stops only after a last macroblock, which leaves every buffer idle
    for (int n = 0; n < 3; n++) begin
      builder.random_picture(3, 1, 0, n, 0, 0);
    end
    builder.picture(3, 1, 0, 3, 0, 0);
    builder.random_picture(3, 1, 0, 0, 0, 0);

    builder.write_files({output_folder, "/malformed"});
  endfunction

  // small I and P pictures for the reset runs
  function automatic void resets();
    case_builder builder;
    builder = new("resets", 32'h5eed0005, 4, 2);
    builder.far_percent = 10;
    builder.random_picture(3, 1, 0, 0, 0, 0);
    builder.random_picture(3, 2, 0, 1, 0, 0);
    builder.random_picture(3, 1, 0, 2, 0, 0);
    builder.random_picture(3, 2, 0, 3, 2, 0);
    builder.random_picture(3, 2, 0, 0, 3, 0);
    builder.write_files({output_folder, "/resets"});
  endfunction

  initial begin
    if (!$value$plusargs("output=%s", output_folder)) begin
      $fatal(1, "give +output=FOLDER");
    end
    workload();
    mixed();
    fields();
    malformed();
    resets();
    $finish;
  end

endmodule
