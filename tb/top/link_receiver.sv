module link_receiver #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        valid_must_be_low,
  input  int          cycle,
  input  int          epoch,
  input  logic [63:0] data,
  input  logic        valid,
  input  logic        last,
  output logic        ready
);

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_PERIODIC = 4;

  // ready pattern, set by the testbench
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_on_cycles = 1;
  int ready_off_cycles = 1;
  int pattern_position = 0;

  // received beats: {epoch[15:0], present[31:0], transfer[31:0], last, data[63:0]}
  logic [144:0] beats [$];

  logic         held = 1'b0;
  logic [63:0]  held_data = '0;
  logic         held_last = 1'b0;
  logic         presenting = 1'b0;
  int           present_cycle = 0;

  initial ready = 1'b1;

  task automatic fail(input string reason);
    $display("BENCH FAIL link %0d: %s (cycle %0d, time %0.3f ns)", INDEX, reason, cycle, $realtime);
    $fatal(1, "link %0d check failed", INDEX);
  endtask

  function automatic logic next_ready();
    logic value;
    case (ready_mode)
      READY_LOW: value = 1'b0;
      READY_TOGGLE: value = pattern_position[0];
      READY_RANDOM: value = ($urandom_range(99) < ready_percent);
      READY_PERIODIC: value = (pattern_position % (ready_on_cycles + ready_off_cycles)) < ready_on_cycles;
      default: value = 1'b1;
    endcase
    pattern_position++;
    return value;
  endfunction

  // Everything is sampled and driven at the falling edge, half a cycle away
  // from the edge that the formatter uses.
  always @(negedge clk) begin
    ready = next_ready();

    if (reset_active) begin
      held = 1'b0;
      presenting = 1'b0;
    end else begin
      if (held) begin
        if (!valid)
          fail("valid fell before the presented beat transferred");
        if (data !== held_data || last !== held_last)
          fail($sformatf("presented beat changed while ready was low: %h/%0d became %h/%0d", held_data, held_last, data, last));
      end

      if (valid && !presenting) begin
        presenting = 1'b1;
        present_cycle = cycle;
      end

      if (valid && ready) begin
        beats.push_back({epoch[15:0], present_cycle[31:0], cycle[31:0], last, data});
        presenting = 1'b0;
        held = 1'b0;
      end else if (valid) begin
        held = 1'b1;
        held_data = data;
        held_last = last;
      end else begin
        held = 1'b0;
      end
    end

    if (valid_must_be_low && valid)
      fail("valid is high while the core is in reset");
  end

endmodule
