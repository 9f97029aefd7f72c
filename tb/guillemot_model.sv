`timescale 1ns/1ps

package guillemot_model_pkg;

  localparam int LINKS = 16;
  localparam int STEPS = 56;
  localparam int EVENT_BLOCKS = 60;
  localparam int BEATS = 2 * STEPS;

  localparam bit [1:0] SYNC_DATA = 2'b10;     // bit 0 low, bit 1 high
  localparam bit [1:0] SYNC_CONTROL = 2'b01;

  localparam bit [7:0] TYPE_HEADER = 8'h78;
  localparam bit [7:0] TYPE_TRAILER = 8'h87;
  localparam bit [7:0] TYPE_IDLE = 8'h1E;

  // ETHERNET CRC-32, ONE PAYLOAD WORD
  function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [63:0] word);
    for (int b = 0; b < 8; b++) begin
      crc ^= 32'(word[8*b +: 8]);
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  class guillemot_model;

    // EVENT SCHEDULE
    int unsigned orbit_length = 24;
    bit [15:0] first_event_number;
    int unsigned first_crossing;

    // RECEIVED CONTENT
    bit [63:0] words [longint];              // key from word_key()
    int index_of_word [bit [63:0]];          // link 0, step 0
    real last_capture [int];                 // latest link, step 55

    // RECEIVER EMULATION
    bit [57:0] descrambler [LINKS];
    bit [30:0] prbs_history [LINKS];
    bit [31:0] crc [LINKS];
    int header_errors [LINKS];
    int crc_errors [LINKS];
    int block_errors [LINKS];
    int prbs_errors [LINKS];

    function new();
      for (int l = 0; l < LINKS; l++) begin
        descrambler[l] = '0;
        prbs_history[l] = '0;
        crc[l] = '1;
        header_errors[l] = 0;
        crc_errors[l] = 0;
        block_errors[l] = 0;
        prbs_errors[l] = 0;
      end
    endfunction

    function automatic bit [15:0] event_number(int index);
      return first_event_number + 16'(index);
    endfunction

    function automatic bit [11:0] crossing(int index);
      return 12'((first_crossing + 6 * index) % orbit_length);
    endfunction

    function automatic bit marker(int index);
      return crossing(index) == 0;
    endfunction

    function automatic longint word_key(int index, int link, int step);
      return (longint'(index) << 16) | (longint'(link) << 8) | longint'(step);
    endfunction

    // Takes one block as it leaves the transmitter, after any injected
    // error, with its place in the event frame (position -1 outside events).
    // The payload is descrambled as the receiver will see it, so injected
    // bit errors show up in the expected words exactly as in the design.
    function void receive_block(int link, bit [65:0] block, int index, int position);
      bit [63:0] payload;
      bit prbs_wrong;

      prbs_wrong = 0;
      for (int i = 0; i < 64; i++) begin
        bit received, data, predicted;
        received = block[i + 2];
        data = received ^ descrambler[link][38] ^ descrambler[link][57];
        descrambler[link] = {descrambler[link][56:0], received};
        payload[i] = data;
        predicted = prbs_history[link][27] ^ prbs_history[link][30];
        if (predicted != data) prbs_wrong = 1;
        prbs_history[link] = {prbs_history[link][29:0], data};
      end
      if (prbs_wrong || block[1:0] != SYNC_DATA) prbs_errors[link]++;
      if (block[1:0] != SYNC_DATA && block[1:0] != SYNC_CONTROL) block_errors[link]++;

      if (position == 0) begin
        crc[link] = '1;
        if (block[1:0] != SYNC_CONTROL || payload[7:0] != TYPE_HEADER) header_errors[link]++;
      end else if (position >= 1 && position <= STEPS) begin
        words[word_key(index, link, position - 1)] = payload;
        crc[link] = crc32_word(crc[link], payload);
        if (link == 0 && position == 1) index_of_word[payload] = index;
      end else if (position == STEPS + 1) begin
        if (payload[39:8] != ~crc[link]) crc_errors[link]++;
      end
    endfunction

    // The capture edge is the falling edge after the word is driven.
    function void note_last_word(int index, real capture_time);
      if (!last_capture.exists(index) || capture_time > last_capture[index])
        last_capture[index] = capture_time;
    endfunction

    function automatic bit known_event(bit [63:0] first_word, output int index);
      if (!index_of_word.exists(first_word)) return 0;
      index = index_of_word[first_word];
      return 1;
    endfunction

    // One beat against the event it belongs to. Returns an empty string on a
    // match, else a description of the first difference.
    function automatic string check_beat(int index, int beat, bit [511:0] data, bit [5:0] step,
                                         bit half, bit last, bit [11:0] crossing_number);
      int expected_step;
      bit expected_half;

      expected_step = beat / 2;
      expected_half = beat % 2;
      if (step != 6'(expected_step) || half != expected_half)
        return $sformatf("beat %0d of event index %0d has step %0d half %0d, expected step %0d half %0d",
                         beat, index, step, half, expected_step, expected_half);
      if (last != (beat == BEATS - 1))
        return $sformatf("beat %0d of event index %0d has ring_last %0b", beat, index, last);
      if (crossing_number != crossing(index))
        return $sformatf("event index %0d (event number 0x%04h) has ring_crossing %0d, expected %0d",
                         index, event_number(index), crossing_number, crossing(index));
      for (int j = 0; j < 8; j++) begin
        int sector;
        longint key;
        sector = 8 * expected_half + j;
        key = word_key(index, sector, expected_step);
        if (!words.exists(key))
          return $sformatf("event index %0d step %0d sector %0d was never sent", index, expected_step, sector);
        if (data[64*j +: 64] != words[key])
          return $sformatf("event index %0d step %0d sector %0d is 0x%016h, expected 0x%016h",
                           index, expected_step, sector, data[64*j +: 64], words[key]);
      end
      return "";
    endfunction

  endclass

endpackage
