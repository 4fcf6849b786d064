module ctr_model_test;

  import ctr_model_pkg::*;

  string    case_dir;
  string    case_files [4] = '{"model_bf16.txt", "model_hash.txt", "model_sigmoid.txt", "model_score.txt"};
  int       checks;
  int       failures;
  id_list_t ids;

  task automatic check(string place, string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MODEL FAIL %s: %s is %0d, expected %0d", place, what, got, expected);
    end
  endtask

  task automatic run_file(string name);
    int           file;
    int           line_number;
    string        line;
    string        command;
    string        place;
    int           point_index;
    int           count;
    int           field;
    int           bank;
    int           row;
    int           partition;
    int           word;
    int           beat;
    longint       value;
    longint       expected;
    logic [31:0]  id;
    logic [31:0]  id_beat [8];
    logic [15:0]  h;
    logic [127:0] data;
    logic [7:0]   byte_value;

    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) begin
      failures++;
      $display("MODEL FAIL cannot open %s/%s", case_dir, name);
      return;
    end
    line_number = 0;
    point_index = 0;

    while ($fgets(line, file) != 0) begin
      line_number++;
      place = $sformatf("%s:%0d", name, line_number);
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#")
        continue;

      case (command)
        "bf16": begin
          count = $sscanf(line, "bf16 %h %d", h, expected);
          if (count != 2) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line", place);
          end else
            check(place, $sformatf("weight %h", h), bf16_to_fixed(h), expected);
        end

        "hash": begin
          count = $sscanf(line, "hash %d %h %h %d %d", field, id, value, bank, row);
          if (count != 5) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line", place);
          end else begin
            h = hash(id, field);
            check(place, "hash", longint'(h), value);
            check(place, "bank", longint'(bank_of(h)), longint'(bank));
            check(place, "row", longint'(row_of(h)), longint'(row));
          end
        end

        "points": begin
          line = line.substr(6, line.len() - 1);
          while ($sscanf(line, "%d", value) == 1) begin
            if (point_index < SIGMOID_POINTS) begin
              sigmoid_point[point_index] = 16'(value);
              sigmoid_known[point_index] = 1'b1;
            end
            point_index++;
            while (line.len() > 0 && (line.getc(0) == " " || line.getc(0) == "\t"))
              line = line.substr(1, line.len() - 1);
            while (line.len() > 0 && line.getc(0) != " " && line.getc(0) != "\t")
              line = line.substr(1, line.len() - 1);
          end
        end

        "sigmoid": begin
          count = $sscanf(line, "sigmoid %d %d", value, expected);
          if (count != 2 || point_index != SIGMOID_POINTS) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line, or %0d points given", place, point_index);
          end else
            check(place, $sformatf("sigmoid of %0d", value), longint'(sigmoid(value)), expected);
        end

        "fill_embedding": begin
          void'($sscanf(line, "fill_embedding %h", byte_value));
          for (int p = 0; p < PARTITIONS; p++)
            for (int b = 0; b < NUM_BANKS; b++)
              for (int w = 0; w < WORDS; w++) begin
                embedding[p][b][w]       = {16{byte_value}};
                embedding_known[p][b][w] = 1'b1;
              end
        end

        "fill_linear": begin
          void'($sscanf(line, "fill_linear %h", id));
          for (int b = 0; b < NUM_BANKS; b++)
            for (int w = 0; w < WORDS; w++) begin
              linear[b][w]       = id;
              linear_known[b][w] = 1'b1;
            end
        end

        "embedding": begin
          count = $sscanf(line, "embedding %d %d %d %h", partition, bank, word, data);
          if (count != 4) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line", place);
          end else
            write_word(BASE_EMBEDDING + 24'(partition * 'h1000 + bank * 'h100 + word), 256'(data));
        end

        "linear": begin
          count = $sscanf(line, "linear %d %d %h", bank, word, id);
          if (count != 3) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line", place);
          end else
            write_word(BASE_LINEAR + 24'(bank * 'h100 + word), 256'(id));
        end

        "bias": begin
          void'($sscanf(line, "bias %h", id));
          write_word(BASE_REGISTER + 24'(REGISTER_BIAS), 256'(id));
        end

        "pair_scale": begin
          void'($sscanf(line, "pair_scale %h", id));
          write_word(BASE_REGISTER + 24'(REGISTER_PAIR_SCALE), 256'(id));
        end

        "ids": begin
          count = $sscanf(line, "ids %d %h %h %h %h %h %h %h %h", beat, id_beat[0], id_beat[1],
                          id_beat[2], id_beat[3], id_beat[4], id_beat[5], id_beat[6], id_beat[7]);
          if (count != 9 || beat < 0 || beat > 3) begin
            failures++;
            $display("MODEL FAIL %s: cannot read the line", place);
          end else
            for (int i = 0; i < 8; i++)
              ids[8 * beat + i] = id_beat[i];
        end

        "pairwise": begin
          void'($sscanf(line, "pairwise %d", expected));
          check(place, "pairwise sum", pairwise_sum(ids), expected);
        end

        "linear_sum": begin
          void'($sscanf(line, "linear_sum %d", expected));
          check(place, "linear sum", linear_sum(ids), expected);
        end

        "logit": begin
          void'($sscanf(line, "logit %d", expected));
          check(place, "logit", logit(ids), expected);
        end

        "score": begin
          void'($sscanf(line, "score %d", expected));
          check(place, "score", longint'(score(ids)), expected);
        end

        default: begin
          failures++;
          $display("MODEL FAIL %s: unknown command %s", place, command);
        end
      endcase
    end
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    power_up();
    checks   = 0;
    failures = 0;

    foreach (case_files[i])
      run_file(case_files[i]);

    if (unknown_reads != 0 || width_faults != 0) begin
      failures++;
      $display("MODEL FAIL %0d reads of unwritten words, %0d width faults", unknown_reads, width_faults);
    end
    if (checks == 0)
      failures++;

    if (failures != 0)
      $display("MODEL FAIL %0d of %0d checks", failures, checks);
    else
      $display("MODEL PASS %0d checks", checks);
    $finish;
  end

endmodule
