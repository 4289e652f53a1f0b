// Lane section parser

module section_parser (
  input  logic        clk,
  input  logic        rst_n,

  // Lane FIFO read side
  input  logic        entry_valid,
  input  logic [37:0] entry,
  input  logic        fifo_empty,
  input  logic        lane_flush,
  output logic        pop,

  // RU table, one read port shared by both parsers
  output logic        ru_read_request,
  output logic [4:0]  ru_read_address,
  input  logic        ru_read_grant,
  input  logic [15:0] ru_read_step,
  input  logic [15:0] ru_read_gain,
  input  logic        ru_read_group,
  output logic        ru_write_enable,
  output logic [4:0]  ru_write_address,
  output logic [15:0] ru_write_step,
  output logic [15:0] ru_write_gain,
  output logic        ru_write_group,

  // Occasion table
  output logic        occasion_write_enable,
  output logic [2:0]  occasion_write_address,
  output logic [9:0]  occasion_write_expected,
  output logic [15:0] occasion_write_deadline,
  output logic [3:0]  occasion_write_shift,
  output logic        occasion_write_grouped,

  // Header request to the tracker
  output logic        header_request,
  output logic [2:0]  header_occasion,
  output logic        header_group,
  input  logic        header_grant,
  input  logic        header_admit,
  input  logic        header_slot,
  input  logic [1:0]  slot_late,

  // Clear guard and pipe state
  input  logic [1:0]  clearing,
  input  logic [1:0][9:0] clear_position,
  input  logic        pipe_empty,

  // Sample to the rotate pipe
  output logic        sample_valid,
  output logic        sample_marker,
  output logic        sample_last,
  output logic        sample_first,
  output logic        sample_slot,
  output logic [9:0]  sample_k,
  output logic [8:0]  sample_i,
  output logic [8:0]  sample_q,
  output logic [3:0]  sample_exponent,
  output logic [15:0] sample_step,
  output logic [15:0] sample_gain
);


  typedef enum logic [2:0] {
    HEADER,
    LOOKUP,
    REQUEST,
    DATA,
    CONFIG,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;

  // Section registers
  logic        config_occasion;
  logic [4:0]  section_ru;
  logic [2:0]  section_occasion;
  logic [15:0] held_word;
  logic [15:0] section_step;
  logic [15:0] section_gain;
  logic        section_group;
  logic        section_slot;

  // Sample position
  logic [9:0]  k;
  logic        phase;
  logic        expect_exponent;
  logic [3:0]  prb_position;
  logic [1:0]  prb_nibble;
  logic        abort_hold;
  logic [7:0]  empty_count;

  // Split the FIFO entry
  logic [1:0]  frame;
  logic [17:0] word0;
  logic [17:0] word1;
  logic        start_pair;
  logic        continuation_pair;

  assign frame             = entry[37:36];
  assign word1             = entry[35:18];
  assign word0             = entry[17:0];
  assign start_pair        = frame == 2'b01;
  assign continuation_pair = frame == 2'b11;

  // Check the clear guard and the post-abort hold
  // Rows 0 and 1 pass as soon as the clearing flag is seen. The drain reads and clears them without a
  // pause from its start, and the pipe takes longer than that to write them.
  logic        guard_open;
  logic        head_start;
  logic        issue_allowed;
  logic        group_end;
  logic        last_sample;
  logic        dead_lane;

  assign head_start    = k[9:4] == 6'd0;
  assign guard_open    = !clearing[section_slot] || head_start || clear_position[section_slot] > k;
  assign issue_allowed = entry_valid && guard_open && !(k == 10'd0 && abort_hold);
  assign group_end     = prb_nibble == 2'd3 && prb_position == 4'd11;
  assign last_sample   = k == 10'd838;
  assign dead_lane     = fifo_empty && slot_late[section_slot] && empty_count == 8'd255;

  // Decode the next step
  logic        issue;
  logic        abort;
  logic        ru_write;
  logic        occasion_write;
  logic        load_header;
  logic        load_exponent;
  logic [15:0] exponent_source;
  logic [17:0] sample_word;

  always_comb begin
    state_next            = state;
    pop                   = 1'b0;
    issue                 = 1'b0;
    abort                 = 1'b0;
    load_header           = 1'b0;
    load_exponent         = 1'b0;
    exponent_source       = word1[15:0];
    sample_word           = word0;
    ru_write              = 1'b0;
    occasion_write        = 1'b0;

    if (lane_flush) begin
      abort      = state == DATA;
      state_next = HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (entry_valid) begin
            pop = 1'b1;
            if (start_pair) begin
              load_header = 1'b1;
              case (word0[17:16])
                2'd0:    state_next = LOOKUP;
                2'd3:    state_next = DROP;
                default: state_next = CONFIG;
              endcase
            end
          end
        end

        LOOKUP: begin
          if (ru_read_grant) begin
            state_next = REQUEST;
          end
        end

        REQUEST: begin
          if (header_grant) begin
            state_next = header_admit ? DATA : DROP;
          end
        end

        DATA: begin
          if (dead_lane) begin
            abort      = 1'b1;
            state_next = DROP;
          end else if (entry_valid && !phase && !continuation_pair) begin
            abort      = 1'b1;
            pop        = !start_pair;
            state_next = start_pair ? HEADER : DROP;
          end else if (issue_allowed) begin
            issue = 1'b1;
            if (phase) begin
              sample_word = word1;
              pop         = 1'b1;
              if (last_sample) begin
                state_next = HEADER;
              end
            end else if (expect_exponent) begin
              sample_word     = word1;
              exponent_source = word0[15:0];
              load_exponent   = 1'b1;
              pop             = 1'b1;
            end else if (group_end) begin
              load_exponent = 1'b1;
              pop           = 1'b1;
            end
          end
        end

        CONFIG: begin
          if (entry_valid) begin
            pop = !start_pair;
            if (continuation_pair) begin
              ru_write       = !config_occasion;
              occasion_write = config_occasion;
              state_next     = HEADER;
            end else begin
              state_next = start_pair ? HEADER : DROP;
            end
          end
        end

        default: begin
          if (entry_valid) begin
            pop = !start_pair;
            if (start_pair) begin
              state_next = HEADER;
            end
          end
        end
      endcase
    end
  end

  // Write configuration from the held first word and the second pair
  // The write is registered to keep the table enables off the FIFO read path. It lands before the
  // next header of this lane can read the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ru_write_enable       <= 1'b0;
      occasion_write_enable <= 1'b0;
    end else begin
      ru_write_enable       <= ru_write;
      occasion_write_enable <= occasion_write;
    end
  end

  always_ff @(posedge clk) begin
    ru_write_address        <= section_ru;
    ru_write_step           <= held_word;
    ru_write_gain           <= word0[15:0];
    ru_write_group          <= word1[0];
    occasion_write_address  <= section_occasion;
    occasion_write_expected <= held_word[9:0];
    occasion_write_deadline <= word0[15:0];
    occasion_write_shift    <= word1[3:0];
    occasion_write_grouped  <= word1[4];
  end

  // Request the header decision
  // The request is dropped during a flush so that no section is admitted after the parser has left it.
  assign ru_read_request = state == LOOKUP;
  assign ru_read_address = section_ru;
  assign header_request  = state == REQUEST && !lane_flush;
  assign header_occasion = section_occasion;
  assign header_group    = section_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // Hold the header fields
  always_ff @(posedge clk) begin
    if (load_header) begin
      config_occasion  <= word0[17];
      section_ru       <= word0[15:11];
      section_occasion <= word0[10:8];
    end
    if (load_header || load_exponent) begin
      held_word <= exponent_source;
    end
    if (state == LOOKUP && ru_read_grant) begin
      section_step  <= ru_read_step;
      section_gain  <= ru_read_gain;
      section_group <= ru_read_group;
    end
    if (header_grant) begin
      section_slot <= header_slot;
    end
  end

  // Step through samples, PRBs and exponent groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k               <= '0;
      phase           <= 1'b0;
      expect_exponent <= 1'b0;
      prb_position    <= '0;
      prb_nibble      <= '0;
    end else if (state != DATA) begin
      k               <= '0;
      phase           <= 1'b0;
      expect_exponent <= 1'b0;
      prb_position    <= '0;
      prb_nibble      <= '0;
    end else if (issue) begin
      k     <= k + 10'd1;
      phase <= !phase && !expect_exponent && !group_end;
      if (phase) begin
        expect_exponent <= group_end;
      end else begin
        expect_exponent <= 1'b0;
      end
      if (prb_position == 4'd11) begin
        prb_position <= '0;
        prb_nibble   <= prb_nibble + 2'd1;
      end else begin
        prb_position <= prb_position + 4'd1;
      end
    end
  end

  // Count consecutive empty cycles of the FIFO
  // The count runs before the deadline too, so that a lane that went quiet early is aborted at the
  // deadline and not 256 cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_count <= '0;
    end else if (!fifo_empty) begin
      empty_count <= '0;
    end else if (empty_count != 8'd255) begin
      empty_count <= empty_count + 8'd1;
    end
  end

  // Hold the next section until the aborted one has left the pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_hold <= 1'b0;
    end else if (abort) begin
      abort_hold <= 1'b1;
    end else if (!sample_valid && pipe_empty) begin
      abort_hold <= 1'b0;
    end
  end

  // Register the sample or abort marker for the pipe
  logic [3:0] exponent;

  always_comb begin
    case (prb_nibble)
      2'd0:    exponent = held_word[3:0];
      2'd1:    exponent = held_word[7:4];
      2'd2:    exponent = held_word[11:8];
      default: exponent = held_word[15:12];
    endcase
    if (!phase && expect_exponent) begin
      exponent = word0[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_marker <= 1'b0;
    end else begin
      sample_valid  <= issue || abort;
      sample_marker <= abort;
    end
  end

  always_ff @(posedge clk) begin
    sample_last     <= last_sample && !abort;
    sample_first    <= k == 10'd0;
    sample_slot     <= section_slot;
    sample_k        <= k;
    sample_i        <= sample_word[17:9];
    sample_q        <= sample_word[8:0];
    sample_exponent <= exponent;
  end

  assign sample_step = section_step;
  assign sample_gain = section_gain;

endmodule
