// Bench random numbers

  // Draw from a fixed generator so that a seed repeats on every simulator
  class random_c;
    bit [63:0] state;

    function new(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function bit [63:0] next64();
      return {next32(), next32()};
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      return limit <= 1 ? 0 : int'(next32() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  random_c generator = new(1);

  function automatic bit [31:0] random32();
    return generator.next32();
  endfunction

  function automatic bit [63:0] random64();
    return generator.next64();
  endfunction

  function automatic int random_below(int limit);
    return generator.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return generator.chance(percent);
  endfunction
