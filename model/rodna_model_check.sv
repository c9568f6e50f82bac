module rodna_model_check;

  import rodna_pkg::*;
  import rodna_model_pkg::*;

  localparam int WIDTH = 4;
  localparam int HEIGHT = 4;

  int failures = 0;
  int checks = 0;

  function automatic logic [47:0] picture_data(int structure, int coding, int second_field,
                                               int destination, int forward, int backward);
    logic [47:0] data;
    data = '0;
    data[1:0] = 2'(structure);
    data[3:2] = 2'(coding);
    data[4] = 1'(second_field);
    data[6:5] = 2'(destination);
    data[8:7] = 2'(forward);
    data[10:9] = 2'(backward);
    data[17:11] = 7'(WIDTH);
    data[24:18] = 7'(HEIGHT);
    return data;
  endfunction

  function automatic logic [47:0] header_data(int x, int y, int intra, int forward, int motion,
                                              int dct_type, int pattern);
    logic [47:0] data;
    data = '0;
    data[6:0] = 7'(x);
    data[13:7] = 7'(y);
    data[14] = 1'(intra);
    data[15] = 1'(forward);
    data[18:17] = 2'(motion);
    data[19] = 1'(dct_type);
    data[25:20] = 6'(pattern);
    return data;
  endfunction

  function automatic logic [47:0] vector_data(int horizontal, int vertical, int field_select);
    logic [47:0] data;
    data = '0;
    data[12:0] = 13'(horizontal);
    data[25:13] = 13'(vertical);
    data[26] = 1'(field_select);
    return data;
  endfunction

  function automatic rodna_model new_model();
    rodna_model model;
    model = new();
    for (int n = 0; n < 4; n++) begin
      model.buffer_base[n] = 64'h1000 * n;
    end
    return model;
  endfunction

  // luma frame sample of a buffer, independent of the model's addressing
  function automatic int luma(rodna_model model, int buffer, int x, int y);
    logic [63:0] word;
    word = model.memory[model.buffer_base[buffer] + longint'(y * WIDTH + x / 8)];
    return int'(word[8 * (x % 8) +: 8]);
  endfunction

  function automatic int chroma(rodna_model model, int buffer, int component, int x, int y);
    logic [63:0] word;
    word = model.memory[model.buffer_base[buffer] + longint'((8 * HEIGHT + y) * WIDTH + x / 4)];
    return int'(word[8 * (x % 4) + 32 * component +: 8]);
  endfunction

  function automatic void fill(rodna_model model, int buffer, int flat, int seed);
    int unsigned state;
    state = seed;
    for (int address = 0; address < 12 * HEIGHT * WIDTH; address++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) begin
        state = state * 1103515245 + 12345;
        word[8 * b +: 8] = (flat >= 0) ? 8'(flat) : 8'(state >> 16);
      end
      model.memory[model.buffer_base[buffer] + longint'(address)] = word;
    end
  endfunction

  function automatic void expect_value(string name, int got, int want, int tolerance);
    checks++;
    if (got - want > tolerance || want - got > tolerance) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %s: got %0d, expected %0d", name, got, want);
      end
    end
  endfunction

  function automatic void corner_block(rodna_model model, int dc);
    for (int k = 0; k < 16; k++) begin
      logic [47:0] data;
      data = '0;
      if (k == 0) begin
        data[11:0] = 12'(dc);
      end
      model.beat(KIND_COEF, (k == 15) ? 1'b1 : 1'b0, data);
    end
  endfunction

  // flat reference, zero vector, no residual: the picture is copied exactly
  function automatic void flat_prediction();
    int levels [6] = '{0, 1, 77, 128, 200, 255};
    foreach (levels[level]) begin
      for (int structure = 1; structure <= 3; structure++) begin
        rodna_model model;
        model = new_model();
        fill(model, 0, levels[level], 0);
        fill(model, 1, 99, 0);
        model.beat(KIND_PICTURE, 1'b0, picture_data(structure, 2, 0, 1, 0, 0));
        for (int dct_type = 0; dct_type < 2; dct_type++) begin
          model.beat(KIND_MB, 1'b0, header_data(dct_type + 1, 1, 0, 0, 0, dct_type, 0));
        end
        foreach (model.writes[k]) begin
          for (int b = 0; b < 8; b++) begin
            expect_value($sformatf("flat %0d structure %0d word %0d", levels[level], structure, k),
                         int'(model.writes[k].data[8 * b +: 8]), levels[level], 0);
          end
        end
        expect_value("flat write count", model.writes.size(), 24, 0);
      end
    end
  endfunction

  // intra block with only a DC coefficient of 8 m is flat at m
  function automatic void intra_dc();
    int means [5] = '{0, 3, 100, 128, 255};
    foreach (means[index]) begin
      rodna_model model;
      model = new_model();
      model.beat(KIND_PICTURE, 1'b0, picture_data(3, 1, 0, 0, 0, 0));
      model.beat(KIND_MB, 1'b0, header_data(0, 0, 1, 0, 0, 0, 0));
      for (int block = 0; block < 6; block++) begin
        corner_block(model, 8 * means[index]);
      end
      foreach (model.writes[k]) begin
        for (int b = 0; b < 8; b++) begin
          expect_value($sformatf("intra dc %0d word %0d", means[index], k),
                       int'(model.writes[k].data[8 * b +: 8]), means[index], 0);
        end
      end
    end
  endfunction

  // whole-sample vectors copy the displaced reference, within one level
  function automatic void copy_check(rodna_model model, int structure, int second_field, int x, int y,
                                     int dct_type, int motion, int vectors [4][3], string name);
    int parity;
    int count;
    count = vectors_per_direction(structure, motion);
    parity = structure - 1;
    model.writes.delete();
    model.beat(KIND_MB, 1'b0, header_data(x, y, 0, 1, motion, dct_type, 0));
    for (int n = 0; n < count; n++) begin
      model.beat(KIND_VECTOR, 1'b0, vector_data(vectors[n][0], vectors[n][1], vectors[n][2]));
    end
    expect_value({name, " writes"}, model.writes.size(), 12, 0);

    // luma rows
    for (int k = 0; k < 8; k++) begin
      for (int column = 0; column < 8; column++) begin
        int want;
        int frame_row;
        int field;
        int vector;
        int buffer;
        buffer = 0;
        if (structure == 3) begin
          frame_row = 8 * y + k;
          if (motion == 2) begin
            want = luma(model, 0, 8 * x + column + vectors[0][0] / 4, frame_row + vectors[0][1] / 4);
          end else begin
            field = (dct_type != 0) ? k % 2 : 0;
            vector = (dct_type != 0) ? field : 0;
            if (dct_type != 0) begin
              want = luma(model, 0, 8 * x + column + vectors[vector][0] / 4,
                          2 * ((frame_row - field) / 2 + vectors[vector][1] / 4) + vectors[vector][2]);
            end else begin
              // top field vector in frame units, whole samples only
              want = luma(model, 0, 8 * x + column + vectors[0][0] / 4,
                          frame_row + (2 * vectors[0][1] + 2 * vectors[0][2]) / 4);
            end
          end
        end else begin
          frame_row = 2 * (8 * y + k) + parity;
          vector = (motion == 2 && k >= 4) ? 1 : 0;
          if (second_field != 0 && vectors[vector][2] != parity) begin
            buffer = 2;
          end
          want = luma(model, buffer, 8 * x + column + vectors[vector][0] / 4,
                      2 * (8 * y + k + vectors[vector][1] / 4) + vectors[vector][2]);
        end
        expect_value($sformatf("%s luma row %0d column %0d", name, k, column),
                     int'(model.writes[k].data[8 * column +: 8]), want, 1);
      end
    end

    // chroma rows
    for (int k = 0; k < 4; k++) begin
      for (int component = 0; component < 2; component++) begin
        for (int column = 0; column < 4; column++) begin
          int want;
          int buffer;
          int row;
          buffer = 0;
          if (structure == 3) begin
            if (motion == 2) begin
              row = 4 * y + k + vectors[0][1] / 8;
            end else begin
              row = 4 * y + k + (2 * vectors[0][1] + 2 * vectors[0][2]) / 8;
            end
          end else begin
            if (second_field != 0 && vectors[0][2] != parity) begin
              buffer = 2;
            end
            row = 2 * (4 * y + k + vectors[0][1] / 8) + vectors[0][2];
          end
          want = chroma(model, buffer, component, 4 * x + column + vectors[0][0] / 8, row);
          expect_value($sformatf("%s chroma %0d row %0d column %0d", name, component, k, column),
                       int'(model.writes[8 + k].data[8 * column + 32 * component +: 8]), want, 1);
        end
      end
    end
  endfunction

  function automatic void whole_sample_copies();
    rodna_model model;
    int vectors [4][3];
    model = new_model();
    fill(model, 0, -1, 11);
    fill(model, 1, -1, 22);
    fill(model, 2, -1, 33);

    // frame picture, frame prediction, both dct types
    model.beat(KIND_PICTURE, 1'b0, picture_data(3, 2, 0, 1, 0, 0));
    vectors = '{'{32, -32, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 3, 0, 1, 1, 0, 2, vectors, "frame dct 0");
    vectors = '{'{-32, 64, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 3, 0, 2, 1, 1, 2, vectors, "frame dct 1");

    // frame picture, field prediction
    vectors = '{'{32, 16, 0}, '{-32, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 3, 0, 1, 2, 1, 1, vectors, "field in frame dct 1");
    vectors = '{'{32, 15, 1}, '{-32, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 3, 0, 2, 2, 0, 1, vectors, "field in frame dct 0");

    // bottom field as the second field of a P frame
    model.beat(KIND_PICTURE, 1'b0, picture_data(2, 2, 1, 2, 0, 0));
    vectors = '{'{32, 32, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 2, 1, 1, 0, 0, 1, vectors, "second field opposite");
    vectors = '{'{-32, 32, 1}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 2, 1, 2, 0, 0, 1, vectors, "second field same");
    vectors = '{'{32, 0, 1}, '{-32, -32, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 2, 1, 1, 1, 0, 2, vectors, "second field 16x8");

    // top field as a first field
    model.beat(KIND_PICTURE, 1'b0, picture_data(1, 2, 0, 3, 0, 0));
    vectors = '{'{0, 32, 1}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    copy_check(model, 1, 0, 2, 0, 0, 1, vectors, "first field opposite");
  endfunction

  function automatic void fill_ramp(rodna_model model, int buffer, int step_x, int step_y, int offset);
    for (int y = 0; y < 12 * HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
          word[8 * b +: 8] = 8'(step_x * (8 * x + b) + step_y * y + offset);
        end
        model.memory[model.buffer_base[buffer] + longint'(y * WIDTH + x)] = word;
      end
    end
  endfunction

  function automatic void residual_block(rodna_model model, int corner [4][4]);
    for (int k = 0; k < 16; k++) begin
      logic [47:0] data;
      data = '0;
      if (k % 2 == 0 && k < 8) begin
        for (int n = 0; n < 4; n++) begin
          data[12 * n +: 12] = 12'(corner[k / 2][n]);
        end
      end
      model.beat(KIND_COEF, (k == 15) ? 1'b1 : 1'b0, data);
    end
  endfunction

  function automatic void expect_block(rodna_model model, int want [4][4], string name);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        expect_value($sformatf("%s pixel %0d %0d", name, i, j),
                     int'(model.writes[i].data[8 * j +: 8]), want[i][j], 0);
      end
    end
  endfunction

  // block 0 against pixels evaluated independently from the arithmetic table
  function automatic void exact_values();
    rodna_model model;
    int corner [4][4];
    int zero [4][4];
    int intra_pixels [4][4] = '{'{134, 116, 114, 96}, '{135, 134, 108, 107}, '{143, 142, 116, 115}, '{154, 136, 134, 116}};
    int single_pixels [4][4] = '{'{82, 86, 90, 94}, '{88, 92, 95, 99}, '{94, 97, 99, 102}, '{101, 103, 104, 107}};
    int double_pixels [4][4] = '{'{98, 102, 105, 109}, '{106, 109, 111, 115}, '{113, 115, 117, 119}, '{120, 122, 123, 125}};

    model = new_model();
    fill_ramp(model, 0, 3, 5, 0);
    fill_ramp(model, 1, 2, 7, 10);
    zero = '{default: '{default: 0}};

    corner = '{'{1000, 100, 0, 0}, '{-60, 0, 0, 0}, '{0, 0, 0, 37}, '{0, 0, 0, 0}};
    model.beat(KIND_PICTURE, 1'b0, picture_data(3, 1, 0, 2, 0, 0));
    model.beat(KIND_MB, 1'b0, header_data(0, 0, 1, 0, 0, 0, 0));
    residual_block(model, corner);
    for (int block = 1; block < 6; block++) begin
      residual_block(model, zero);
    end
    expect_block(model, intra_pixels, "intra");

    corner = '{'{20, 0, 0, 0}, '{0, -7, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
    model.writes.delete();
    model.beat(KIND_PICTURE, 1'b0, picture_data(3, 2, 0, 2, 0, 0));
    model.beat(KIND_MB, 1'b0, header_data(1, 1, 0, 1, 2, 0, 1));
    model.beat(KIND_VECTOR, 1'b0, vector_data(5, 11, 0));
    residual_block(model, corner);
    expect_block(model, single_pixels, "one prediction");

    model.writes.delete();
    model.beat(KIND_PICTURE, 1'b0, picture_data(3, 3, 0, 2, 0, 1));
    model.beat(KIND_MB, 1'b0, header_data(1, 1, 0, 1, 2, 0, 1) | 48'h10000);
    model.beat(KIND_VECTOR, 1'b0, vector_data(5, 11, 0));
    model.beat(KIND_VECTOR, 1'b0, vector_data(-13, 22, 0));
    residual_block(model, corner);
    expect_block(model, double_pixels, "two predictions");
  endfunction

  initial begin
    exact_values();
    flat_prediction();
    intra_dc();
    whole_sample_copies();
    if (failures != 0) begin
      $display("model check: %0d of %0d checks FAILED", failures, checks);
      $fatal(1, "model check failed");
    end
    $display("model check: %0d checks passed", checks);
    $finish;
  end

endmodule
