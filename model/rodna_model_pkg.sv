package rodna_model_pkg;

  import rodna_pkg::*;
  import rodna_tables_pkg::*;

  typedef struct {
    int horizontal;
    int vertical;
    int field_select;
  } vector_t;

  // one prediction of one block, vector in the block's own component units
  typedef struct {
    longint unsigned base;
    int field;
    int horizontal;
    int vertical;
  } prediction_t;

  typedef struct {
    longint unsigned address;
    logic [63:0] data;
  } write_t;

  typedef struct {
    int structure;
    int coding;
    int second_field;
    int destination;
    int forward;
    int backward;
    int width;
    int height;
    longint unsigned destination_base;
    longint unsigned forward_base;
    longint unsigned backward_base;
  } picture_t;

  typedef struct {
    int x;
    int y;
    int intra;
    int forward;
    int backward;
    int motion;
    int dct_type;
    int pattern;
    vector_t vectors[8];
    int coefficients[6][4][4];
  } macroblock_t;

  typedef enum {
    SEEK_PICTURE,
    NO_PICTURE,
    IDLE,
    VECTORS,
    BLOCKS,
    DISCARD,
    CLOSED
  } intake_state_t;

  function automatic int sign_extend(logic [47:0] data, int low, int width);
    longint value;
    value = longint'(data >> low) & ((longint'(1) << width) - 1);
    if (value >= (longint'(1) << (width - 1))) begin
      value = value - (longint'(1) << width);
    end
    return int'(value);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // vectors per direction, by picture and motion type
  function automatic int vectors_per_direction(int structure, int motion);
    if (structure == 3) begin
      case (motion)
        1: return 2;
        2: return 1;
        3: return 4;
        default: return 0;
      endcase
    end
    case (motion)
      1: return 1;
      2: return 2;
      3: return 2;
      default: return 0;
    endcase
  endfunction

  // accumulator and operand ranges of the reconstruction chapter
  function automatic void check_range(longint value, int bits, string name);
    longint limit;
    limit = longint'(1) << (bits - 1);
    if (value < -limit || value >= limit) begin
      $fatal(1, "%s = %0d leaves %0d bits", name, value, bits);
    end
  endfunction

  class rodna_model;

    logic [63:0] memory [longint unsigned];
    longint unsigned buffer_base [4];
    write_t writes [$];
    int error_count;
    int macroblock_count;
    int picture_count;

    intake_state_t state;
    picture_t picture;
    macroblock_t macroblock;
    int vectors_expected;
    int vectors_taken;
    int blocks [$];
    int block_index;
    int beat_index;

    function new();
      for (int n = 0; n < 4; n++) begin
        buffer_base[n] = 0;
      end
      error_count = 0;
      macroblock_count = 0;
      picture_count = 0;
      state = NO_PICTURE;
    endfunction

    // core reset: the intake waits for a picture header
    function void restart();
      state = NO_PICTURE;
      blocks.delete();
    endfunction

    function void count_error();
      error_count++;
    endfunction

    function logic [63:0] read_word(longint unsigned address);
      if (!memory.exists(address)) begin
        $fatal(1, "model reads word %0h, which the memory image does not hold", address);
      end
      return memory[address];
    endfunction

    // sample of a plane, rows and columns clamped to the plane
    function int sample(longint unsigned base, int component, int field, int row, int column);
      int rows;
      int columns;
      int frame_row;
      longint unsigned address;
      logic [63:0] word;
      int byte_index;
      if (component == 0) begin
        rows = 8 * picture.height;
        columns = 8 * picture.width;
      end else begin
        rows = 4 * picture.height;
        columns = 4 * picture.width;
      end
      if (field >= 0) begin
        rows = rows / 2;
      end
      row = clamp(row, 0, rows - 1);
      column = clamp(column, 0, columns - 1);
      frame_row = (field >= 0) ? 2 * row + field : row;
      if (component == 0) begin
        address = base + longint'(frame_row) * picture.width + column / 8;
        byte_index = column % 8;
      end else begin
        address = base + longint'(8 * picture.height + frame_row) * picture.width + column / 4;
        byte_index = column % 4 + ((component == 2) ? 4 : 0);
      end
      word = read_word(address);
      return int'(word[8 * byte_index +: 8]);
    endfunction

    // one luma-rule prediction, reference buffer chosen by direction
    function prediction_t make_prediction(int backward, int field, int horizontal, int vertical);
      prediction_t prediction;
      prediction.field = field;
      prediction.horizontal = horizontal;
      prediction.vertical = vertical;
      if (backward != 0) begin
        prediction.base = picture.backward_base;
      end else if (picture.structure != 3 && picture.coding == 2 && picture.second_field != 0
                   && field != picture.structure - 1) begin
        // second field of a P frame: the opposite field was just written
        prediction.base = picture.destination_base;
      end else begin
        prediction.base = picture.forward_base;
      end
      return prediction;
    endfunction

    // frame vector on a field-organized block of parity p
    function prediction_t frame_on_field(int backward, vector_t vector, int parity);
      int lines;
      int field;
      lines = vector.vertical >>> 1;
      field = (parity + lines) & 1;
      return make_prediction(backward, field, vector.horizontal, parity + lines - field);
    endfunction

    // field vector on a frame-organized block
    function prediction_t field_on_frame(int backward, vector_t vector);
      return make_prediction(backward, -1, vector.horizontal,
                             2 * vector.vertical + 2 * vector.field_select);
    endfunction

    function prediction_t field_on_field(int backward, vector_t vector);
      return make_prediction(backward, vector.field_select, vector.horizontal, vector.vertical);
    endfunction

    // predictions of block n, luma rule, before chroma scaling
    function void block_predictions(int block, ref prediction_t predictions [$]);
      int field_organized;
      int parity;
      int per_direction;
      vector_t zero;
      predictions.delete();
      zero.horizontal = 0;
      zero.vertical = 0;
      zero.field_select = 0;

      if (picture.structure == 3) begin
        field_organized = (block < 4 && macroblock.dct_type != 0);
        parity = block / 2;
      end else begin
        field_organized = 1;
        parity = picture.structure - 1;
      end

      // no-motion macroblock of a P picture
      if (macroblock.forward == 0 && macroblock.backward == 0) begin
        if (picture.structure != 3) begin
          predictions.push_back(make_prediction(0, parity, 0, 0));
        end else if (field_organized != 0) begin
          predictions.push_back(frame_on_field(0, zero, parity));
        end else begin
          predictions.push_back(make_prediction(0, -1, 0, 0));
        end
        return;
      end

      per_direction = vectors_per_direction(picture.structure, macroblock.motion);
      for (int direction = 0; direction < 2; direction++) begin
        int first;
        if (direction == 0 && macroblock.forward == 0) begin
          continue;
        end
        if (direction == 1 && macroblock.backward == 0) begin
          continue;
        end
        first = (direction == 1 && macroblock.forward != 0) ? per_direction : 0;
        if (picture.structure == 3) begin
          case (macroblock.motion)
            1: begin
              if (field_organized != 0) begin
                predictions.push_back(field_on_field(direction, macroblock.vectors[first + parity]));
              end else begin
                predictions.push_back(field_on_frame(direction, macroblock.vectors[first]));
              end
            end
            2: begin
              if (field_organized != 0) begin
                predictions.push_back(frame_on_field(direction, macroblock.vectors[first], parity));
              end else begin
                predictions.push_back(make_prediction(direction, -1, macroblock.vectors[first].horizontal,
                                                      macroblock.vectors[first].vertical));
              end
            end
            default: begin
              if (field_organized != 0) begin
                predictions.push_back(field_on_field(direction, macroblock.vectors[first + parity]));
                predictions.push_back(field_on_field(direction, macroblock.vectors[first + parity + 2]));
              end else begin
                predictions.push_back(field_on_frame(direction, macroblock.vectors[first]));
                predictions.push_back(field_on_frame(direction, macroblock.vectors[first + 2]));
              end
            end
          endcase
        end else begin
          case (macroblock.motion)
            1: begin
              predictions.push_back(field_on_field(direction, macroblock.vectors[first]));
            end
            2: begin
              if (block == 2 || block == 3) begin
                predictions.push_back(field_on_field(direction, macroblock.vectors[first + 1]));
              end else begin
                predictions.push_back(field_on_field(direction, macroblock.vectors[first]));
              end
            end
            default: begin
              predictions.push_back(field_on_field(direction, macroblock.vectors[first]));
              predictions.push_back(field_on_field(direction, macroblock.vectors[first + 1]));
            end
          endcase
        end
      end
    endfunction

    // S(i, j) of one block
    function void reconstruct_block(int block, ref int result [4][4]);
      int component;
      int field;
      int block_x;
      int block_y;
      prediction_t predictions [$];
      int weight;
      longint prediction_sum [4][4];
      int y_coef [4][4];
      int z_coef [4][4];

      component = (block < 4) ? 0 : block - 3;

      // block position in its plane
      if (component == 0) begin
        block_x = 8 * macroblock.x + 4 * (block % 2);
        if (picture.structure == 3 && macroblock.dct_type != 0) begin
          field = block / 2;
          block_y = 4 * macroblock.y;
        end else begin
          field = (picture.structure == 3) ? -1 : picture.structure - 1;
          block_y = 8 * macroblock.y + 4 * (block / 2);
        end
      end else begin
        field = (picture.structure == 3) ? -1 : picture.structure - 1;
        block_x = 4 * macroblock.x;
        block_y = 4 * macroblock.y;
      end

      if (macroblock.intra != 0) begin
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            y_coef[u][v] = 4 * macroblock.coefficients[block][u][v];
          end
        end
      end else begin
        block_predictions(block, predictions);
        weight = predictions.size() - 1;
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            prediction_sum[u][v] = 0;
          end
        end

        foreach (predictions[k]) begin
          int horizontal;
          int vertical;
          int region_x;
          int region_y;
          int phase_x;
          int phase_y;
          int region [8][8];
          longint vertical_pass [4][8];

          horizontal = predictions[k].horizontal;
          vertical = predictions[k].vertical;
          if (component != 0) begin
            horizontal = horizontal / 2;
            vertical = vertical / 2;
          end
          if ((predictions[k].field < 0) != (field < 0)) begin
            $fatal(1, "prediction plane is not of the block's kind");
          end
          region_x = block_x + 4 * (horizontal >>> 4);
          region_y = block_y + 4 * (vertical >>> 4);
          phase_x = horizontal & 15;
          phase_y = vertical & 15;
          for (int r = 0; r < 8; r++) begin
            for (int c = 0; c < 8; c++) begin
              region[r][c] = sample(predictions[k].base, component, predictions[k].field,
                                    region_y + r, region_x + c);
            end
          end

          // vertical pass
          for (int u = 0; u < 4; u++) begin
            for (int c = 0; c < 8; c++) begin
              longint sum;
              sum = 64;
              for (int r = 0; r < 8; r++) begin
                sum += longint'(phase_coef(4'(phase_y), 2'(u), 3'(r))) * region[r][c];
                check_range(sum, 28, "vertical sum");
              end
              vertical_pass[u][c] = sum >>> 7;
              check_range(vertical_pass[u][c], 16, "V");
            end
          end

          // horizontal pass, accumulated over predictions
          for (int u = 0; u < 4; u++) begin
            for (int v = 0; v < 4; v++) begin
              for (int c = 0; c < 8; c++) begin
                prediction_sum[u][v] += vertical_pass[u][c] * longint'(phase_coef(4'(phase_x), 2'(v), 3'(c)));
              end
            end
          end
        end

        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            longint sum;
            sum = (longint'(macroblock.coefficients[block][u][v]) <<< (13 + weight))
                  + prediction_sum[u][v] + (longint'(1) <<< (10 + weight));
            check_range(sum, 28, "horizontal sum");
            y_coef[u][v] = int'(sum >>> (11 + weight));
            check_range(y_coef[u][v], 16, "Y");
          end
        end
      end

      // inverse rows
      for (int u = 0; u < 4; u++) begin
        for (int j = 0; j < 4; j++) begin
          longint sum;
          sum = 2048;
          for (int v = 0; v < 4; v++) begin
            sum += longint'(y_coef[u][v]) * idct_coef(2'(v), 2'(j));
          end
          check_range(sum, 28, "row sum");
          z_coef[u][j] = int'(sum >>> 12);
          check_range(z_coef[u][j], 16, "Z");
        end
      end

      // inverse columns
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          longint sum;
          sum = 0;
          for (int u = 0; u < 4; u++) begin
            sum += longint'(idct_coef(2'(u), 2'(i))) * z_coef[u][j];
          end
          check_range(sum, 28, "column sum");
          result[i][j] = int'(sum >>> 12);
          check_range(result[i][j], 16, "S");
        end
      end
    endfunction

    function void write_word(longint unsigned address, logic [63:0] data);
      write_t entry;
      entry.address = address;
      entry.data = data;
      writes.push_back(entry);
      memory[address] = data;
    endfunction

    // reconstruct the macroblock and write its 12 words
    function void finish_macroblock();
      int pixels [6][4][4];
      int parity;
      longint unsigned base;
      int width;
      int height;

      for (int block = 0; block < 6; block++) begin
        int result [4][4];
        reconstruct_block(block, result);
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            pixels[block][i][j] = clamp((result[i][j] + 1) >>> 1, 0, 255);
          end
        end
      end

      base = picture.destination_base;
      width = picture.width;
      height = picture.height;
      parity = picture.structure - 1;

      // luma rows
      for (int k = 0; k < 8; k++) begin
        logic [63:0] word;
        int frame_row;
        for (int column = 0; column < 8; column++) begin
          int block;
          int row;
          if (picture.structure == 3 && macroblock.dct_type != 0) begin
            block = 2 * (k % 2) + column / 4;
            row = k / 2;
          end else begin
            block = 2 * (k / 4) + column / 4;
            row = k % 4;
          end
          word[8 * column +: 8] = 8'(pixels[block][row][column % 4]);
        end
        if (picture.structure == 3) begin
          frame_row = 8 * macroblock.y + k;
        end else begin
          frame_row = 2 * (8 * macroblock.y + k) + parity;
        end
        write_word(base + longint'(frame_row) * width + macroblock.x, word);
      end

      // chroma rows
      for (int k = 0; k < 4; k++) begin
        logic [63:0] word;
        int frame_row;
        for (int n = 0; n < 4; n++) begin
          word[8 * n +: 8] = 8'(pixels[4][k][n]);
          word[8 * n + 32 +: 8] = 8'(pixels[5][k][n]);
        end
        if (picture.structure == 3) begin
          frame_row = 4 * macroblock.y + k;
        end else begin
          frame_row = 2 * (4 * macroblock.y + k) + parity;
        end
        write_word(base + longint'(8 * height + frame_row) * width + macroblock.x, word);
      end

      macroblock_count++;
    endfunction

    function void take_picture(logic [47:0] data);
      picture_t next;
      next.structure = int'(data[1:0]);
      next.coding = int'(data[3:2]);
      next.second_field = int'(data[4]);
      next.destination = int'(data[6:5]);
      next.forward = int'(data[8:7]);
      next.backward = int'(data[10:9]);
      next.width = int'(data[17:11]);
      next.height = int'(data[24:18]);
      if (next.structure == 0 || next.coding == 0 || next.width < 2 || next.height == 0
          || (next.structure != 3 && next.height % 2 != 0)) begin
        count_error();
        state = SEEK_PICTURE;
        return;
      end
      next.destination_base = buffer_base[next.destination];
      next.forward_base = buffer_base[next.forward];
      next.backward_base = buffer_base[next.backward];
      picture = next;
      picture_count++;
      state = IDLE;
    endfunction

    function void take_macroblock(logic [47:0] data);
      int rows;
      int directions;
      int malformed;
      macroblock_t next;
      next.x = int'(data[6:0]);
      next.y = int'(data[13:7]);
      next.intra = int'(data[14]);
      next.forward = int'(data[15]);
      next.backward = int'(data[16]);
      next.motion = int'(data[18:17]);
      next.dct_type = int'(data[19]);
      next.pattern = int'(data[25:20]);
      for (int n = 0; n < 8; n++) begin
        next.vectors[n].horizontal = 0;
        next.vectors[n].vertical = 0;
        next.vectors[n].field_select = 0;
      end
      for (int block = 0; block < 6; block++) begin
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            next.coefficients[block][u][v] = 0;
          end
        end
      end

      rows = (picture.structure == 3) ? picture.height : picture.height / 2;
      directions = next.forward + next.backward;
      malformed = 0;
      if (next.x >= picture.width || next.y >= rows) begin
        malformed = 1;
      end
      if (next.intra == 0) begin
        if (picture.coding == 1) begin
          malformed = 1;
        end
        if (picture.coding == 2 && next.backward != 0) begin
          malformed = 1;
        end
        if (picture.coding == 3 && directions == 0) begin
          malformed = 1;
        end
        if (next.motion == 3 && !(picture.coding == 2 && next.forward != 0 && next.backward == 0)) begin
          malformed = 1;
        end
        if (next.motion == 0 && directions != 0) begin
          malformed = 1;
        end
      end
      if (malformed != 0) begin
        count_error();
        state = DISCARD;
        return;
      end

      macroblock = next;
      blocks.delete();
      for (int block = 0; block < 6; block++) begin
        if (next.intra != 0 || next.pattern[block] != 0) begin
          blocks.push_back(block);
        end
      end
      vectors_expected = (next.intra != 0) ? 0 : directions * vectors_per_direction(picture.structure, next.motion);
      vectors_taken = 0;
      block_index = 0;
      beat_index = 0;
      advance();
    endfunction

    // the macroblock in the last column of the last row ends the picture
    function void end_macroblock();
      int rows;
      finish_macroblock();
      rows = (picture.structure == 3) ? picture.height : picture.height / 2;
      if (macroblock.x == picture.width - 1 && macroblock.y == rows - 1) begin
        state = CLOSED;
      end else begin
        state = IDLE;
      end
    endfunction

    // move to the next expected beat, finishing the macroblock after its last
    function void advance();
      if (vectors_taken < vectors_expected) begin
        state = VECTORS;
      end else if (block_index < blocks.size()) begin
        state = BLOCKS;
      end else begin
        end_macroblock();
      end
    endfunction

    // a header completes the open macroblock with zero vectors and residuals
    function void close_open_macroblock();
      if (state == VECTORS || state == BLOCKS) begin
        count_error();
        end_macroblock();
      end
    endfunction

    function void next_macroblock(logic [47:0] data);
      if (state == CLOSED) begin
        count_error();
      end else begin
        take_macroblock(data);
      end
    endfunction

    function void take_coefficients(logic last, logic [47:0] data);
      int block;
      block = blocks[block_index];
      if (beat_index % 2 == 0 && beat_index < 8) begin
        for (int n = 0; n < 4; n++) begin
          macroblock.coefficients[block][beat_index / 2][n] = sign_extend(data, 12 * n, 12);
        end
      end
      if (last != 0 || beat_index == 15) begin
        if ((last != 0) != (beat_index == 15)) begin
          count_error();
        end
        block_index++;
        beat_index = 0;
        advance();
      end else begin
        beat_index++;
      end
    endfunction

    function void beat(logic [1:0] kind, logic last, logic [47:0] data);
      if (kind == KIND_PICTURE) begin
        close_open_macroblock();
        take_picture(data);
        return;
      end

      case (state)
        SEEK_PICTURE: begin
        end
        NO_PICTURE, CLOSED: begin
          count_error();
        end
        DISCARD: begin
          if (kind == KIND_MB) begin
            take_macroblock(data);
          end
        end
        IDLE: begin
          if (kind == KIND_MB) begin
            take_macroblock(data);
          end else begin
            count_error();
          end
        end
        VECTORS: begin
          if (kind == KIND_MB) begin
            close_open_macroblock();
            next_macroblock(data);
          end else if (kind == KIND_VECTOR) begin
            macroblock.vectors[vectors_taken].horizontal = sign_extend(data, 0, 13);
            macroblock.vectors[vectors_taken].vertical = sign_extend(data, 13, 13);
            macroblock.vectors[vectors_taken].field_select = int'(data[26]);
            vectors_taken++;
            advance();
          end else begin
            count_error();
          end
        end
        BLOCKS: begin
          if (kind == KIND_MB) begin
            close_open_macroblock();
            next_macroblock(data);
          end else if (kind == KIND_COEF) begin
            take_coefficients(last, data);
          end else begin
            count_error();
          end
        end
      endcase
    endfunction

  endclass

endpackage
