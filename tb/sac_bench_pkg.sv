// Testbench common types

package sac_bench_pkg;

  // Repeatable random numbers, the same in every simulator
  class sac_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function longint unsigned wide();
      longint unsigned value;
      value = next();
      value = (value << 32) | next();
      return value;
    endfunction

    function int below(int limit);
      if (limit <= 0) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

endpackage
