`timescale 1ns/1ps

package link_receiver_pkg;

  import guillemot_model_pkg::*;

  // Behavioural receiver after the receiver rules of the interface note,
  // used to check the transmitter and the model against each other.
  class link_receiver;

    bit [65:0] previous;
    int offset;
    int valid_count;
    bit locked;
    int window_count;
    int window_invalid;
    bit [57:0] history;

    bit armed;
    bit aligned;
    bit fault;
    int position;
    bit [15:0] event_number;
    bit [15:0] marker_event;
    bit [11:0] marker_crossing;
    bit [31:0] crc;

    int header_errors;
    int crc_errors;
    int block_errors;
    int slips;
    int events_framed;
    bit prbs_mode;
    bit [30:0] prbs_history;
    int prbs_errors;

    function new();
      previous = '0;
      offset = 0;
      valid_count = 0;
      locked = 0;
      window_count = 0;
      window_invalid = 0;
      history = '0;
      armed = 0;
      aligned = 0;
      fault = 0;
      position = 0;
      header_errors = 0;
      crc_errors = 0;
      block_errors = 0;
      slips = 0;
      events_framed = 0;
      prbs_mode = 0;
      prbs_history = '0;
      prbs_errors = 0;
    endfunction

    function void arm();
      armed = 1;
      aligned = 0;
      fault = 0;
    endfunction

    // One rx_data word of the link. Returns 1 with the step and payload
    // when a word is to be written into the deskew buffer.
    function automatic bit take(bit [65:0] word, output int step, output bit [63:0] data);
      bit [131:0] window;
      bit [65:0] block;
      bit [63:0] payload;
      bit valid, control;
      bit prbs_wrong;
      int frame;

      step = -1;
      data = '0;
      window = {word, previous};
      previous = word;
      block = window[offset +: 66];
      valid = block[1:0] == SYNC_DATA || block[1:0] == SYNC_CONTROL;
      control = block[1:0] == SYNC_CONTROL;

      // DESCRAMBLER AND PRBS CHECK
      prbs_wrong = 0;
      for (int i = 0; i < 64; i++) begin
        payload[i] = block[i + 2] ^ history[38] ^ history[57];
        history = {history[56:0], block[i + 2]};
        prbs_wrong |= payload[i] != (prbs_history[27] ^ prbs_history[30]);
        prbs_history = {prbs_history[29:0], payload[i]};
      end
      if (prbs_mode && locked && (prbs_wrong || block[1:0] != SYNC_DATA)) prbs_errors++;

      // BLOCK LOCK
      if (!locked) begin
        if (valid) begin
          valid_count++;
          if (valid_count == 64) begin
            locked = 1;
            window_count = 0;
            window_invalid = 0;
          end
        end else begin
          valid_count = 0;
          offset = (offset + 1) % 66;
        end
        return 0;
      end
      if (!valid) begin
        block_errors++;
        window_invalid++;
      end
      window_count++;
      if (window_invalid == 16) begin
        locked = 0;
        valid_count = 0;
        slips++;
        if (aligned) fault = 1;
        aligned = 0;
        return 0;
      end
      if (window_count == 64) begin
        window_count = 0;
        window_invalid = 0;
      end

      // ALIGNMENT
      if (prbs_mode) return 0;
      if (!aligned) begin
        if (armed && control && payload[7:0] == TYPE_HEADER && payload[36]) begin
          armed = 0;
          aligned = 1;
          position = 1;
          event_number = payload[23:8];
          marker_event = payload[23:8];
          marker_crossing = payload[35:24];
          crc = '1;
          events_framed++;
        end
        return 0;
      end

      // FRAMING BY COUNT
      frame = position;
      position = (position + 1) % EVENT_BLOCKS;
      if (frame == 0) begin
        crc = '1;
        events_framed++;
        event_number++;
        if (!control || payload[7:0] != TYPE_HEADER) header_errors++;
        else if (payload[23:8] != event_number) fault = 1;
      end else if (frame <= STEPS) begin
        crc = crc32_word(crc, payload);
        step = frame - 1;
        data = payload;
        return !fault;
      end else if (frame == STEPS + 1) begin
        if (payload[39:8] != ~crc) crc_errors++;
      end
      return 0;
    endfunction

  endclass

endpackage

module link_selftest;

  import guillemot_model_pkg::*;
  import link_transmitter_pkg::*;
  import link_receiver_pkg::*;
  import bench_report_pkg::*;

  localparam int TEST_LINKS = 4;

  guillemot_model model;
  link_transmitter tx [TEST_LINKS];
  link_receiver rx [TEST_LINKS];
  int words_checked [TEST_LINKS];
  int current [TEST_LINKS];

  initial begin
    injection_t injection;
    int unused;

    unused = $urandom(7);

    // CRC KNOWN ANSWERS
    bench_check(~crc32_word('1, 64'h0807_0605_0403_0201) == 32'h3FCA_88C5, "CRC-32 of bytes 1 to 8");
    bench_check(~crc32_word(crc32_word('1, 64'h0807_0605_0403_0201), 64'h100F_0E0D_0C0B_0A09) == 32'h094C_80F1,
                "CRC-32 of bytes 1 to 16");
    model = new();
    model.first_event_number = 16'hFFFE;
    model.first_crossing = 12;
    for (int l = 0; l < TEST_LINKS; l++) begin
      tx[l] = new(l, model, $urandom_range(65), l * 7, 30);
      rx[l] = new();
      rx[l].arm();
      words_checked[l] = 0;
      current[l] = -1;
    end

    // INJECTED ERRORS
    injection = '{default: 0};
    injection.payload_flip = 64'h1 << 9;
    tx[1].inject(tx[1].block_of(6, 20), injection);
    injection = '{default: 0};
    injection.type_flip = 8'h02;
    tx[2].inject(tx[2].block_of(7, 0), injection);
    injection = '{default: 0};
    injection.sync_flip = 2'b01;
    tx[3].inject(tx[3].block_of(8, 30), injection);
    tx[0].inject_sync_burst(tx[0].block_of(9, 10), 40);
    injection = '{default: 0};
    injection.slip_bits = 11;
    tx[0].inject(tx[0].block_of(9, 50), injection);

    for (int cycle = 0; cycle < 60 * 26; cycle++) begin
      for (int l = 0; l < TEST_LINKS; l++) begin
        bit [65:0] word;
        bit [63:0] data;
        int step;
        word = tx[l].next_word(0.0);
        if (!rx[l].locked && !rx[l].aligned && !rx[l].armed) rx[l].arm();
        if (rx[l].take(word, step, data)) begin
          int index;
          index = int'(16'(rx[l].event_number - model.first_event_number));
          if (data != model.words[model.word_key(index, l, step)])
            bench_fail($sformatf("link %0d event index %0d step %0d: received 0x%016h, model 0x%016h",
                                 l, index, step, data, model.words[model.word_key(index, l, step)]));
          words_checked[l]++;
        end
      end
    end

    for (int l = 0; l < TEST_LINKS; l++) begin
      $display("link %0d: %0d words, header %0d/%0d crc %0d/%0d block %0d/%0d slips %0d",
               l, words_checked[l], rx[l].header_errors, model.header_errors[l], rx[l].crc_errors,
               model.crc_errors[l], rx[l].block_errors, model.block_errors[l], rx[l].slips);
      bench_check(words_checked[l] >= 56 * 8, $sformatf("link %0d delivered too few words", l));
      if (l != 0) begin
        bench_check(rx[l].header_errors == model.header_errors[l], $sformatf("link %0d header errors differ", l));
        bench_check(rx[l].crc_errors == model.crc_errors[l], $sformatf("link %0d CRC errors differ", l));
      end
    end
    bench_check(rx[1].crc_errors == 1 && rx[2].header_errors == 1 && rx[3].block_errors == 1 && rx[0].slips == 1,
                "injected errors not seen by the receiver");
    $display("BENCH PASS");
    $finish;
  end

endmodule
