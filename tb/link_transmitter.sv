`timescale 1ns/1ps

package link_transmitter_pkg;

  import guillemot_model_pkg::*;

  typedef struct {
    bit [1:0] sync_flip;       // xor on the sync header
    bit [63:0] payload_flip;   // xor on the scrambled payload
    bit [7:0] type_flip;       // xor on the block type before scrambling
    bit [15:0] event_add;      // added to the header event number
    bit marker_flip;           // xor on the header orbit marker
    int slip_bits;             // bits inserted ahead of the block
  } injection_t;

  class link_transmitter;

    int link;
    guillemot_model model;

    longint block_count;       // blocks generated so far
    longint start_block;       // header of event index 0
    bit silent;                // drive zeros instead of blocks
    bit prbs_mode;

    bit [57:0] scrambler;
    bit [30:0] prbs;
    bit [31:0] crc;

    bit [263:0] stream;
    int stream_bits;
    int last_word_index;       // event whose step 55 is in the stream
    int last_word_end;         // stream position of its final bit

    injection_t injections [longint];

    // LATENCY CHANGE
    // A link can drop blocks (it then runs ahead of the others) or insert
    // idles (it falls behind), as a PHY does when it comes back from a
    // relock with another latency.
    longint shift_at;
    int shift_blocks;          // positive drops, negative inserts idles
    int idle_fill;

    function new(int link, guillemot_model model, int bit_offset, int skew_blocks, int lead_blocks);
      this.link = link;
      this.model = model;
      block_count = 0;
      start_block = lead_blocks + skew_blocks;
      silent = 0;
      prbs_mode = 0;
      scrambler = {$urandom, $urandom};
      prbs = 31'($urandom) | 31'd1;
      crc = '1;
      stream = '0;
      for (int i = 0; i < bit_offset; i++) stream[i] = 1'($urandom);
      stream_bits = bit_offset;
      last_word_index = -1;
      last_word_end = -1;
      shift_at = -1;
      shift_blocks = 0;
      idle_fill = 0;
    endfunction

    function void shift(longint block, int blocks);
      shift_at = block;
      shift_blocks = blocks;
    endfunction

    function automatic longint block_of(int index, int position);
      return start_block + longint'(index) * EVENT_BLOCKS + position;
    endfunction

    function automatic int current_index();
      if (block_count < start_block) return -1;
      return int'((block_count - start_block) / EVENT_BLOCKS);
    endfunction

    function void inject(longint block, injection_t injection);
      injections[block] = injection;
    endfunction

    function void inject_sync_burst(longint first_block, int count);
      for (int b = 0; b < count; b++) begin
        injection_t injection;
        injection = '{default: 0};
        injection.sync_flip = 2'b01;     // 10 becomes 11, 01 becomes 00
        injections[first_block + b] = injection;
      end
    endfunction

    function automatic bit [63:0] next_prbs();
      bit [63:0] payload;
      for (int i = 0; i < 64; i++) begin
        bit value;
        value = prbs[27] ^ prbs[30];
        prbs = {prbs[29:0], value};
        payload[i] = value;
      end
      return payload;
    endfunction

    function automatic bit [63:0] scramble(bit [63:0] plain);
      bit [63:0] scrambled;
      for (int i = 0; i < 64; i++) begin
        bit value;
        value = plain[i] ^ scrambler[38] ^ scrambler[57];
        scrambler = {scrambler[56:0], value};
        scrambled[i] = value;
      end
      return scrambled;
    endfunction

    function automatic bit [65:0] make_block(output int index, output int position);
      bit [63:0] plain;
      bit [63:0] scrambled;
      bit [1:0] sync;
      injection_t injection;
      bit injected;

      injected = injections.exists(block_count);
      if (injected) injection = injections[block_count];
      else injection = '{default: 0};

      index = -1;
      position = -1;
      if (block_count >= start_block) begin
        index = int'((block_count - start_block) / EVENT_BLOCKS);
        position = int'((block_count - start_block) % EVENT_BLOCKS);
      end

      // FRAME CONTENT
      sync = SYNC_CONTROL;
      plain = 64'(TYPE_IDLE);
      if (prbs_mode) begin
        sync = SYNC_DATA;
        plain = next_prbs();
      end else if (position == 0) begin
        bit [15:0] number;
        bit marker_bit;
        number = model.event_number(index) + injection.event_add;
        marker_bit = model.marker(index) ^ injection.marker_flip;
        plain = {27'd0, marker_bit, model.crossing(index), number, TYPE_HEADER};
        crc = '1;
      end else if (position >= 1 && position <= STEPS) begin
        sync = SYNC_DATA;
        plain = {$urandom, $urandom};
        crc = crc32_word(crc, plain);
      end else if (position == STEPS + 1) begin
        plain = {24'd0, ~crc, TYPE_TRAILER};
      end
      plain[7:0] ^= sync == SYNC_CONTROL ? injection.type_flip : 8'h00;

      scrambled = scramble(plain) ^ injection.payload_flip;
      sync ^= injection.sync_flip;
      block_count++;
      return {scrambled, sync};
    endfunction

    // Next 66 bits for rx_data. The capture time of the word is passed in so
    // that the step 55 block can be time-stamped for the latency figure.
    function automatic bit [65:0] next_word(real capture_time);
      bit [65:0] word;

      while (stream_bits < 66) begin
        int index, position;
        bit [65:0] block;
        int slip;

        // Dropped blocks never reach the model, so its descrambler sees
        // the same break in the stream as the receiver.
        if (block_count == shift_at && shift_blocks != 0) begin
          if (shift_blocks > 0) repeat (shift_blocks) void'(make_block(index, position));
          else idle_fill = -shift_blocks;
          shift_blocks = 0;
        end
        if (idle_fill > 0) begin
          block = {scramble(64'(TYPE_IDLE)), SYNC_CONTROL};
          model.receive_block(link, block, -1, -1);
          stream[stream_bits +: 66] = block;
          stream_bits += 66;
          idle_fill--;
          continue;
        end

        slip = injections.exists(block_count) ? injections[block_count].slip_bits : 0;
        for (int i = 0; i < slip; i++) begin
          stream[stream_bits] = 1'($urandom);
          stream_bits++;
        end
        block = make_block(index, position);
        model.receive_block(link, block, index, position);
        stream[stream_bits +: 66] = block;
        stream_bits += 66;
        if (position == STEPS && !prbs_mode) begin
          last_word_index = index;
          last_word_end = stream_bits - 1;
        end
      end

      word = stream[65:0];
      stream = stream >> 66;
      stream_bits -= 66;
      if (last_word_index >= 0) begin
        if (last_word_end < 66) begin
          model.note_last_word(last_word_index, capture_time);
          last_word_index = -1;
        end else begin
          last_word_end -= 66;
        end
      end
      return silent ? '0 : word;
    endfunction

  endclass

endpackage
