module rodna_fullres_check;

  import rodna_pkg::*;
  import rodna_model_pkg::*;

  localparam int WIDTH = 8;
  localparam int HEIGHT = 6;
  localparam int FULL_COLUMNS = 16 * WIDTH;
  localparam int FULL_ROWS = 16 * HEIGHT;
  localparam real PI = 3.14159265358979323846;

  real full [FULL_ROWS][FULL_COLUMNS];
  int unsigned random_state = 32'h2545f491;

  function automatic int range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic real basis(int size, int k, int n);
    real scale;
    scale = (k == 0) ? $sqrt(1.0 / size) : $sqrt(2.0 / size);
    return scale * $cos((2 * n + 1) * k * PI / (2.0 * size));
  endfunction

  function automatic int decimated(int x, int y);
    real value;
    value = 128.0 + 50.0 * $sin(2.0 * PI * x / 37.0 + 0.3) + 40.0 * $cos(2.0 * PI * y / 29.0)
            + 20.0 * $sin(2.0 * PI * (x + y) / 23.0);
    return int'(value);
  endfunction

  // reference buffer 0 and its up-conversion, 4x4 blocks of the frame
  function automatic void build_reference(rodna_model model);
    for (int y = 0; y < 8 * HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
          word[8 * b +: 8] = 8'(decimated(8 * x + b, y));
        end
        model.memory[model.buffer_base[0] + longint'(y * WIDTH + x)] = word;
      end
    end
    for (int y = 0; y < 4 * HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        model.memory[model.buffer_base[0] + longint'((8 * HEIGHT + y) * WIDTH + x)] = 64'h8080808080808080;
      end
    end

    for (int block_y = 0; block_y < 2 * HEIGHT; block_y++) begin
      for (int block_x = 0; block_x < 2 * WIDTH; block_x++) begin
        real coefficients [4][4];
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            coefficients[u][v] = 0.0;
            for (int r = 0; r < 4; r++) begin
              for (int c = 0; c < 4; c++) begin
                coefficients[u][v] += basis(4, u, r) * basis(4, v, c)
                                      * decimated(4 * block_x + c, 4 * block_y + r);
              end
            end
          end
        end
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            real value;
            value = 0.0;
            for (int u = 0; u < 4; u++) begin
              for (int v = 0; v < 4; v++) begin
                value += 2.0 * coefficients[u][v] * basis(8, u, r) * basis(8, v, c);
              end
            end
            full[8 * block_y + r][8 * block_x + c] = value;
          end
        end
      end
    end
  endfunction

  function automatic real full_sample(int row, int column);
    return full[clamp(row, 0, FULL_ROWS - 1)][clamp(column, 0, FULL_COLUMNS - 1)];
  endfunction

  // half-sample bilinear prediction, rows counted in a field when field >= 0
  function automatic real predict(int field, int row, int column, int horizontal, int vertical);
    real sum;
    int base_row;
    int base_column;
    base_row = row + (vertical >>> 1);
    base_column = column + (horizontal >>> 1);
    sum = 0.0;
    for (int dy = 0; dy <= (vertical & 1); dy++) begin
      for (int dx = 0; dx <= (horizontal & 1); dx++) begin
        int frame_row;
        frame_row = (field >= 0) ? 2 * (base_row + dy) + field : base_row + dy;
        sum += full_sample(frame_row, base_column + dx);
      end
    end
    return sum / ((1 + (vertical & 1)) * (1 + (horizontal & 1)));
  endfunction

  // transform-domain decimation of one 8x8 full-resolution block
  function automatic void decimate(real block [8][8], ref real result [4][4]);
    real corner [4][4];
    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 4; v++) begin
        corner[u][v] = 0.0;
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            corner[u][v] += basis(8, u, r) * basis(8, v, c) * block[r][c];
          end
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        result[i][j] = 0.0;
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            result[i][j] += 0.5 * corner[u][v] * basis(4, u, i) * basis(4, v, j);
          end
        end
      end
    end
  endfunction

  // decimated luma of a 16x16 full-resolution prediction, blocks in the dct_type organization
  function automatic void decimate_macroblock(real prediction [16][16], int dct_type, ref real result [8][8]);
    for (int n = 0; n < 4; n++) begin
      real block [8][8];
      real reduced [4][4];
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          int row;
          row = (dct_type != 0) ? 2 * r + n / 2 : 8 * (n / 2) + r;
          block[r][c] = prediction[row][8 * (n % 2) + c];
        end
      end
      decimate(block, reduced);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int row;
          row = (dct_type != 0) ? 2 * i + n / 2 : 4 * (n / 2) + i;
          result[row][4 * (n % 2) + j] = reduced[i][j];
        end
      end
    end
  endfunction

  // model output of one P macroblock without residual, luma only
  function automatic real model_error(rodna_model model, int x, int y, int motion, int dct_type,
                                      int vectors [2][3], real reference [8][8]);
    logic [47:0] data;
    real error;
    int count;
    model.writes.delete();
    data = '0;
    data[6:0] = 7'(x);
    data[13:7] = 7'(y);
    data[15] = 1'b1;
    data[18:17] = 2'(motion);
    data[19] = 1'(dct_type);
    model.beat(KIND_MB, 1'b0, data);
    count = vectors_per_direction(3, motion);
    for (int n = 0; n < count; n++) begin
      data = '0;
      data[12:0] = 13'(vectors[n][0]);
      data[25:13] = 13'(vectors[n][1]);
      data[26] = 1'(vectors[n][2]);
      model.beat(KIND_VECTOR, 1'b0, data);
    end
    error = 0.0;
    for (int k = 0; k < 8; k++) begin
      for (int column = 0; column < 8; column++) begin
        real difference;
        difference = real'(int'(model.writes[k].data[8 * column +: 8])) - reference[k][column];
        error += (difference < 0.0) ? -difference : difference;
      end
    end
    return error / 64.0;
  endfunction

  initial begin
    rodna_model model;
    logic [47:0] header;
    real totals [7];
    string names [7];
    int trials;

    model = new();
    model.buffer_base[0] = 0;
    model.buffer_base[1] = 64'h1000;
    build_reference(model);
    header = '0;
    header[1:0] = 2'd3;
    header[3:2] = 2'd2;
    header[6:5] = 2'd1;
    header[17:11] = 7'(WIDTH);
    header[24:18] = 7'(HEIGHT);
    model.beat(KIND_PICTURE, 1'b0, header);

    names[0] = "frame prediction, dct_type 0";
    names[1] = "field prediction, dct_type 1";
    names[2] = "field prediction, dct_type 0, field vectors alike";
    names[3] = "field prediction, dct_type 0, unrelated field vectors";
    names[4] = "frame prediction, dct_type 1";
    names[5] = "field vector used literally on frame rows";
    names[6] = "zero vector, dct_type 1";
    foreach (totals[n]) begin
      totals[n] = 0.0;
    end
    trials = 64;

    for (int trial = 0; trial < trials; trial++) begin
      int x;
      int y;
      int frame_vector [2][3];
      int field_vectors [2][3];
      int alike [2][3];
      int literal [2][3];
      int still [2][3];
      real still_full [16][16];
      real frame_full [16][16];
      real field_full [16][16];
      real alike_full [16][16];
      real reference [8][8];

      x = range(2, WIDTH - 3);
      y = range(2, HEIGHT - 3);
      frame_vector = '{default: '{default: 0}};
      frame_vector[0][0] = range(-40, 40);
      frame_vector[0][1] = range(-40, 40);
      still = '{'{0, 0, 0}, '{0, 0, 0}};
      for (int n = 0; n < 2; n++) begin
        field_vectors[n][0] = range(-40, 40);
        field_vectors[n][1] = range(-20, 20);
        field_vectors[n][2] = range(0, 1);
      end
      alike = '{'{field_vectors[0][0], field_vectors[0][1], 0}, '{field_vectors[0][0], field_vectors[0][1], 1}};
      literal = '{'{field_vectors[0][0], field_vectors[0][1], 0}, '{0, 0, 0}};

      // full-resolution predictions
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          int parity;
          parity = r % 2;
          frame_full[r][c] = predict(-1, 16 * y + r, 16 * x + c, frame_vector[0][0], frame_vector[0][1]);
          field_full[r][c] = predict(field_vectors[parity][2], 8 * y + r / 2, 16 * x + c,
                                     field_vectors[parity][0], field_vectors[parity][1]);
          still_full[r][c] = predict(-1, 16 * y + r, 16 * x + c, 0, 0);
          alike_full[r][c] = predict(alike[parity][2], 8 * y + r / 2, 16 * x + c,
                                     alike[parity][0], alike[parity][1]);
        end
      end

      decimate_macroblock(frame_full, 0, reference);
      totals[0] += model_error(model, x, y, 2, 0, frame_vector, reference);
      decimate_macroblock(field_full, 1, reference);
      totals[1] += model_error(model, x, y, 1, 1, field_vectors, reference);
      decimate_macroblock(alike_full, 0, reference);
      totals[2] += model_error(model, x, y, 1, 0, alike, reference);
      decimate_macroblock(field_full, 0, reference);
      totals[3] += model_error(model, x, y, 1, 0, field_vectors, reference);
      decimate_macroblock(frame_full, 1, reference);
      totals[4] += model_error(model, x, y, 2, 1, frame_vector, reference);
      decimate_macroblock(alike_full, 0, reference);
      totals[5] += model_error(model, x, y, 2, 0, literal, reference);
      decimate_macroblock(still_full, 1, reference);
      totals[6] += model_error(model, x, y, 2, 1, still, reference);
    end

    foreach (totals[n]) begin
      $display("FIGURE mean absolute error %6.3f  %s", totals[n] / trials, names[n]);
    end
    $finish;
  end

endmodule
