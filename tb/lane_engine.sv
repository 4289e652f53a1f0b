// Packet engine model of one lane

`timescale 1ns / 1ps

module lane_engine
  import combiner_model_pkg::*;
#(
  parameter string NAME = "lane"
) (
  input  logic        lane_clk,
  input  logic        core_clk,
  output logic [17:0] lane_data,
  output logic        lane_frame,
  input  logic        credit,
  input  logic        ready
);

  // Settings
  real latency_ns = 8.0;
  bit abandon_on_drop = 1;
  bit enabled = 1;
  int pause_at_word = -1;
  bit verbose = 0;
  bit watching = 0;

  // Sections waiting and in progress
  lane_section queue[$];
  lane_section current;
  int word_index = 0;
  int sections_done = 0;
  int data_sections_done = 0;
  realtime first_start_time = -1.0;
  realtime last_start_time = 0.0;

  // Credit state
  int credits = 0;
  int credit_epoch = -1;
  int epoch = 0;
  int sent_epoch = 0;
  int credited_epoch = 0;
  int stale_sent = 0;
  int sent_total = 0;
  int credited_total = 0;
  int section_first_pair = 0;
  int credit_waits = 0;
  int rule_waits = 0;
  bit ready_seen = 0;
  realtime ready_rise_time = 0.0;
  realtime ready_fall_time = 0.0;

  // Pending credit events in time order: kind 0 return one, 1 restore eight, 2 drop all
  realtime event_time[$];
  int event_kind[$];
  int event_epoch[$];

  // Forced pairs sent regardless of credits
  bit [18:0] forced_words[$];

  function automatic void push(lane_section s);
    queue.push_back(s);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null;
  endfunction

  function automatic int outstanding();
    return sent_epoch - credited_epoch;
  endfunction

  function automatic int pairs_credited_in_section();
    int value;
    value = credited_epoch - section_first_pair;
    return value < 0 ? 0 : value;
  endfunction

  function automatic void force_pair(bit [18:0] word0, bit [18:0] word1);
    forced_words.push_back(word0);
    forced_words.push_back(word1);
  endfunction

  function automatic void add_event(realtime at, int kind, int tag);
    int position;
    position = event_time.size();
    while (position > 0 && event_time[position - 1] > at)
      position--;
    event_time.insert(position, at);
    event_kind.insert(position, kind);
    event_epoch.insert(position, tag);
  endfunction

  // Apply credit events that are due
  function automatic void apply_events(realtime now);
    while (event_time.size() != 0 && event_time[0] <= now) begin
      case (event_kind[0])
        0: if (event_epoch[0] == credit_epoch)
             credits++;
        1: begin
          credits = 8;
          credit_epoch = event_epoch[0];
        end
        default: begin
          credits = 0;
          credit_epoch = -1;
          if (abandon_on_drop && current != null && word_index != 0) begin
            $display("[%0t ps] %s: section %s abandoned after %0d of %0d words", $time, NAME, current.label,
                     word_index, current.words.size());
            section_sent(current.occasion);
            current = null;
            word_index = 0;
          end
        end
      endcase
      void'(event_time.pop_front());
      void'(event_kind.pop_front());
      void'(event_epoch.pop_front());
    end
  endfunction

  // Watch credits and ready once the first reset has acted, since they start unknown
  always @(posedge core_clk) begin
    bit ready_now;
    ready_now = watching && ready;
    if (!watching) begin
      ready_seen = 0;
    end else begin
      if (credit) begin
        if (!ready_now && !ready_seen)
          fail($sformatf("%s: credit pulse while ready has been low", NAME));
        credited_epoch++;
        credited_total++;
        if (credited_epoch > sent_epoch)
          fail($sformatf("%s: credit %0d returned for %0d pairs sent since ready rose", NAME, credited_epoch,
                         sent_epoch));
        add_event($realtime + latency_ns, 0, epoch);
      end
      if (ready_now && !ready_seen) begin
        epoch++;
        sent_epoch = 0;
        credited_epoch = 0;
        ready_rise_time = $realtime;
        add_event($realtime + latency_ns, 1, epoch);
        $display("[%0t ps] %s: ready rose", $time, NAME);
      end
      if (!ready_now && ready_seen) begin
        ready_fall_time = $realtime;
        add_event($realtime + latency_ns, 2, epoch);
        $display("[%0t ps] %s: ready fell, %0d pairs sent and %0d credited since it rose", $time, NAME, sent_epoch,
                 credited_epoch);
      end
      ready_seen = ready_now;
    end
  end

  // Drive one pair per lane clock, each word centred between edges
  initial begin
    bit [18:0] word0;
    bit [18:0] word1;
    lane_data = '0;
    lane_frame = 1'b0;
    forever begin
      @(negedge lane_clk);
      #0.5;
      apply_events($realtime);
      word0 = {1'b0, 18'($urandom)};
      word1 = {1'b0, 18'($urandom)};
      if (forced_words.size() >= 2) begin
        word0 = forced_words.pop_front();
        word1 = forced_words.pop_front();
        $display("[%0t ps] %s: forced pair %05h %05h sent", $time, NAME, word0, word1);
      end else if (enabled && credits == 0 && (current != null || queue.size() != 0)) begin
        credit_waits++;
      end else if (enabled && credits > 0) begin
        if (current == null && queue.size() != 0 && $realtime >= queue[0].not_before &&
            may_start(queue[0].is_data ? queue[0].occasion : -1)) begin
          current = queue.pop_front();
          word_index = 0;
          section_first_pair = sent_epoch;
          last_start_time = $realtime + 0.5;
          if (current.is_data && first_start_time < 0.0)
            first_start_time = $realtime + 0.5;
        end
        if (current == null && queue.size() != 0)
          rule_waits++;
        if (current != null && word_index != pause_at_word) begin
          word0 = current.words[word_index];
          word1 = current.words[word_index + 1];
          word_index += 2;
          credits--;
          sent_total++;
          if (credit_epoch == epoch)
            sent_epoch++;
          else
            stale_sent++;
          if (word_index >= current.words.size()) begin
            section_sent(current.occasion);
            sections_done++;
            if (current.is_data) begin
              data_sections_done++;
              if (verbose)
                $display("[%0t ps] %s: %s sent, %0d pair times spent waiting for credits so far", $time, NAME,
                         current.label, credit_waits);
            end
            current = null;
            word_index = 0;
          end
        end
      end
      {lane_frame, lane_data} = word0;
      @(posedge lane_clk);
      #0.5;
      {lane_frame, lane_data} = word1;
    end
  end

endmodule
