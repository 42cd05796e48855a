// Link receiver unit test: alignment from every bit offset, lock and lock-loss rules
`timescale 1ps / 1ps

module tb_link_rx;

  import uad_pkg::IDLE_WORD;

  localparam int HALF = 4167;

  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pad = 1'b0;
  logic word_valid, word_locked;
  logic [31:0] word_data;

  uad_link_rx dut (.*);

  int errors = 0;

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) begin
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] sample_word(input int i, input int q, input bit sf);
    logic [31:0] word = {1'b1, sf, 12'(i), 12'(q), 6'h00};
    return {word[31:6], crc6(word[31:6])};
  endfunction

  // Serial stream, MSB first, earlier bit of a pair on the rising edge
  logic [31:0] words[$];
  logic        bits[$];
  int          sent_words = 0;

  task automatic fill_bits();
    if (bits.size() < 2) begin
      logic [31:0] word = words.size() != 0 ? words.pop_front() : IDLE_WORD;
      for (int i = 31; i >= 0; i--) bits.push_back(word[i]);
      sent_words++;
    end
  endtask

  initial begin
    forever begin
      fill_bits();
      pad = bits.pop_front();
      #(HALF / 2) link_clk = 1'b1;
      #(HALF - HALF / 2);
      pad = bits.pop_front();
      #(HALF / 2) link_clk = 1'b0;
      #(HALF - HALF / 2);
    end
  end

  // Received words, with the lock state that came with each
  logic [31:0] got_words[$];
  logic        got_locked[$];

  always @(posedge link_clk) begin
    if (word_valid) begin
      got_words.push_back(word_data);
      got_locked.push_back(word_locked);
    end
  end

  function automatic logic [31:0] error_word(input int n);
    return sample_word(n, n, 0) ^ 32'h0000_0100;
  endfunction

  // Wait until every queued word has come out, then a little longer for the pipeline
  task automatic drain();
    while (words.size() != 0) @(posedge link_clk);
    repeat (64) @(posedge link_clk);
  endtask

  // Send a list of words once locked, and check the lock flag that comes back with each
  task automatic send_and_check(input logic [31:0] list[$], input bit expect_flag[$], input string name);
    int first;
    got_words.delete();
    got_locked.delete();
    foreach (list[i]) words.push_back(list[i]);
    drain();
    first = -1;
    foreach (got_words[i]) if (got_words[i] == list[0] && first < 0 && i + list.size() <= got_words.size()) begin
      bit match = 1;
      foreach (list[j]) if (got_words[i+j] != list[j]) match = 0;
      if (match) first = i;
    end
    if (first < 0) begin
      $display("ERROR: %s: sent words not found in the received stream", name);
      errors++;
      return;
    end
    foreach (list[j]) if (got_locked[first+j] !== expect_flag[j]) begin
      $display("ERROR: %s: word %0d (%08h) came with locked = %0b, expected %0b",
               name, j, list[j], got_locked[first+j], expect_flag[j]);
      errors++;
    end
  endtask

  logic [31:0] list[$];
  bit          flags[$];
  int          offset, lock_words, worst_lock_words = 0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Sample words as the detector model builds them
    if (sample_word(5, 5, 0) != 32'h8014_0159 || sample_word(-1, 2047, 1) != 32'hFFFD_FFE0
        || sample_word(-2048, -2048, 0) != 32'hA002_003B || sample_word(1234, -777, 1) != 32'hD34B_3DF2) begin
      $display("ERROR: sample word CRC differs from the detector model");
      errors++;
    end

    // Alignment from every bit offset: idles with samples between them, as the slot
    // schedule sends, and a random number of leading bits
    for (offset = 0; offset < 32; offset++) begin
      rst_n = 1'b0;
      words.delete();
      bits.delete();
      for (int i = 0; i < offset; i++) bits.push_back(1'($urandom_range(1)));
      for (int i = 0; i < 1000; i++) begin
        words.push_back(((i * 256) / 375 != ((i + 1) * 256) / 375)
                        ? sample_word($urandom, $urandom, 0) : IDLE_WORD);
      end
      repeat (4) @(posedge link_clk);
      rst_n = 1'b1;
      lock_words = 0;
      while (!word_locked && lock_words < 1000) begin
        @(posedge link_clk);
        if (word_valid) lock_words++;
      end
      if (!word_locked) begin
        $display("ERROR: no lock from bit offset %0d", offset);
        errors++;
      end
      if (lock_words > worst_lock_words) worst_lock_words = lock_words;
    end

    // One continuous stream, so that no filler idles fall between the steps.
    // Four errors drop the lock with the alignment kept.
    words.delete();
    repeat (200) @(posedge link_clk);
    list.delete();
    flags.delete();
    for (int i = 1; i <= 4; i++) begin list.push_back(error_word(i)); flags.push_back(i == 4 ? 0 : 1); end

    // Lock after exactly 8 idles, and a check error restarts the count
    list.push_back(sample_word(5, 5, 0)); flags.push_back(0);
    for (int i = 0; i < 7; i++) begin list.push_back(IDLE_WORD); flags.push_back(0); end
    list.push_back(sample_word(6, 6, 0)); flags.push_back(0);
    list.push_back(error_word(7)); flags.push_back(0);
    for (int i = 0; i < 7; i++) begin list.push_back(IDLE_WORD); flags.push_back(0); end
    list.push_back(sample_word(8, 8, 1)); flags.push_back(0);
    list.push_back(IDLE_WORD); flags.push_back(1);

    // Blocks count from the word after lock. Three errors in the first block, three at
    // the end of the second and one at the start of the third: no loss.
    for (int i = 0; i < 192; i++) begin
      bit error;
      error = i == 3 || i == 20 || i == 40 || (i >= 125 && i <= 128);
      list.push_back(error ? error_word(i) : ((i % 3 == 0) ? IDLE_WORD : sample_word(i, i, 0)));
      flags.push_back(1);
    end

    // Four errors inside one block, the fourth at its last word
    for (int i = 0; i < 64; i++) begin
      bit error;
      error = i == 2 || i == 9 || i == 15 || i == 63;
      list.push_back(error ? error_word(i) : IDLE_WORD);
      flags.push_back(i == 63 ? 0 : 1);
    end
    list.push_back(IDLE_WORD); flags.push_back(0);
    send_and_check(list, flags, "lock rules");

    $display("tb_link_rx: 32 bit offsets, worst lock after %0d words, %0d errors", worst_lock_words, errors);
    if (errors != 0) $fatal(1, "tb_link_rx FAILED");
    $display("tb_link_rx PASSED");
    $finish;
  end

endmodule
