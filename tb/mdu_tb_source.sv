// ============================================================================
// mdu_tb_source.sv
// Input stream source playing picture case files
// ============================================================================

`timescale 1ns / 1ps

module mdu_tb_source #(
  parameter int    DATA_WIDTH = 128,
  parameter string STREAM     = "ref",
  parameter int    COUNT_LINE = 0,
  parameter int    MAX_BEATS  = 16400
) (
  input  logic                  clk,
  input  longint                cycle,
  input  logic                  ready,
  output logic                  valid,
  output logic                  first,
  output logic [DATA_WIDTH-1:0] data
);

  // Case file words carry the first flag in a whole leading hex digit
  localparam int WORD_WIDTH = DATA_WIDTH + 4;

  string              case_root     = "tests/cases";
  string              pictures [$];
  logic [WORD_WIDTH-1:0] beats [MAX_BEATS];
  logic [31:0]        counts [4];

  string              current       = "";
  int                 beat_count    = 0;
  int                 index         = 0;
  bit                 active        = 1'b0;
  bit                 taking        = 1'b0;

  // Traffic shaping
  int unsigned        gap_percent   = 0;
  int unsigned        random_state  = 32'h1234_5678;
  bit                 paused        = 1'b0;
  int                 hold_at       = -1;
  longint             hold_until    = 64'h7FFF_FFFF_FFFF_FFFF;

  // Progress seen by the tests
  bit                 header_taken  = 1'b0;
  longint             header_cycle  = 0;
  longint             last_cycle    = 0;
  int                 pictures_done = 0;
  int                 beats_taken   = 0;

  initial begin
    valid = 1'b0;
    first = 1'b0;
    data  = '0;
  end

  // ---------------------------------------------------------------------------
  // Control from the tests
  // ---------------------------------------------------------------------------

  function automatic void seed(int unsigned value);
    random_state = (value == 0) ? 32'h9E37_79B9 : value;
  endfunction

  function automatic void queue_picture(string name);
    pictures.push_back(name);
  endfunction

  function automatic int queued();
    return pictures.size() + (active ? 1 : 0);
  endfunction

  // Picture in progress: header accepted, last beat not yet
  function automatic bit in_picture();
    return active && header_taken;
  endfunction

  // Go back to the header of the picture being played. Only used while the
  // core is in reset, when no beat can be in transfer.
  function automatic void restart_picture();
    if (active) begin
      index        = 0;
      header_taken = 1'b0;
      beats_taken  = 0;
    end
    taking = 1'b0;
    valid  = 1'b0;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load_picture(string name);
    string path;
    path = {case_root, "/", name, "/count.hex"};
    counts = '{default: '0};
    $readmemh(path, counts);
    beat_count = int'(counts[COUNT_LINE]);
    if (beat_count < 2 || beat_count > MAX_BEATS) begin
      $error("%s source: picture %s has %0d beats in %s (limit %0d)", STREAM, name, beat_count,
             path, MAX_BEATS);
      beat_count = 0;
      return;
    end
    path = {case_root, "/", name, "/", STREAM, ".hex"};
    $readmemh(path, beats, 0, beat_count - 1);
    if (beats[0][DATA_WIDTH] !== 1'b1 || beats[1][DATA_WIDTH] !== 1'b0)
      $error("%s source: %s does not open with one header beat", STREAM, path);
    current      = name;
    index        = 0;
    header_taken = 1'b0;
    beats_taken  = 0;
    active       = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Beat loop
  // ---------------------------------------------------------------------------

  // Inputs change and ready is sampled at the falling clk edge, so a beat
  // offered here transfers at the next rising edge exactly when ready is high.
  always @(negedge clk) begin
    if (taking) begin
      if (index == 0) begin
        header_taken = 1'b1;
        header_cycle = cycle + 1;
      end
      last_cycle = cycle + 1;
      beats_taken++;
      index++;
      valid = 1'b0;
      if (index == beat_count) begin
        active = 1'b0;
        pictures_done++;
      end
    end

    if (!active && pictures.size() > 0)
      load_picture(pictures.pop_front());

    if (!valid) begin
      if (active && !paused && (index != hold_at || cycle >= hold_until)
          && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
        if (index == hold_at) hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        valid = 1'b1;
        first = beats[index][DATA_WIDTH];
        data  = beats[index][DATA_WIDTH-1:0];
      end
    end

    taking = valid && ready;
  end

endmodule
