// =========================================================================
//  trk_tb_stimulus_pkg.sv            random source and multipath profiles
// =========================================================================

package trk_tb_stimulus_pkg;

  import trk_model_pkg::*;

  // -----------------------------------------------------------------------
  //  Random source
  // -----------------------------------------------------------------------

  // Own generator, so that every simulator draws the same stimulus
  class trk_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real between(real low, real high);
      return low + (high - low) * uniform();
    endfunction

    function real gaussian();
      real radius;
      real angle;
      radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
      angle  = 6.283185307179586 * uniform();
      return radius * $cos(angle);
    endfunction

  endclass

  // -----------------------------------------------------------------------
  //  Multipath channel of one context
  // -----------------------------------------------------------------------

  typedef struct {
    real delay;
    real drift;
    real amplitude;
    real phase;
    real doppler;
  } path_t;

  function automatic int clip_sample(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 2047)
      return 2047;
    if (rounded < -2047)
      return -2047;
    return rounded;
  endfunction

  class trk_channel;

    path_t paths [$];
    real   noise;

    function new();
      noise = 0.0;
    endfunction

    function void clear();
      paths.delete();
      noise = 0.0;
    endfunction

    function void add_path(real delay, real drift, real amplitude, real doppler, real phase);
      path_t path;
      path.delay     = delay;
      path.drift     = drift;
      path.amplitude = amplitude;
      path.phase     = phase;
      path.doppler   = doppler;
      paths.push_back(path);
    endfunction

    // Realistic set of paths: a strong first arrival and weaker echoes
    function void randomize_paths(trk_random rng, bit faint);
      int  count;
      real delay;
      real amplitude;
      clear();
      count     = rng.range(2, 4);
      delay     = rng.between(8.0, 70.0);
      amplitude = faint ? rng.between(90.0, 220.0) : rng.between(500.0, 1500.0);
      noise     = faint ? rng.between(8.0, 16.0) : rng.between(10.0, 40.0);
      for (int n = 0; n < count; n++) begin
        add_path(delay, rng.between(-0.25, 0.25), amplitude,
                 rng.between(-0.3, 0.3), rng.between(0.0, 6.283185307179586));
        delay     = delay + rng.between(3.0, 45.0);
        amplitude = amplitude * rng.between(0.3, 0.9);
      end
    endfunction

    // Triangular pulse per path, so a fractional delay splits over two peak_bins
    function void profile(trk_random rng, output bin_array_t sample_i, output bin_array_t sample_q);
      real value_i [BINS];
      real value_q [BINS];
      real offset;
      real weight;
      int  low;
      for (int b = 0; b < BINS; b++) begin
        value_i[b] = noise * rng.gaussian();
        value_q[b] = noise * rng.gaussian();
      end
      foreach (paths[n]) begin
        low = int'($floor(paths[n].delay));
        for (int b = low; b <= low + 1; b++) begin
          if (b < 0 || b >= BINS)
            continue;
          offset = real'(b) - paths[n].delay;
          weight = 1.0 - (offset < 0.0 ? -offset : offset);
          if (weight <= 0.0)
            continue;
          value_i[b] += weight * paths[n].amplitude * $cos(paths[n].phase);
          value_q[b] += weight * paths[n].amplitude * $sin(paths[n].phase);
        end
      end
      for (int b = 0; b < BINS; b++) begin
        sample_i[b] = clip_sample(value_i[b]);
        sample_q[b] = clip_sample(value_q[b]);
      end
    endfunction

    function void advance();
      foreach (paths[n]) begin
        paths[n].delay = paths[n].delay + paths[n].drift;
        paths[n].phase = paths[n].phase + paths[n].doppler;
      end
    endfunction

  endclass

  // -----------------------------------------------------------------------
  //  Directed profiles
  // -----------------------------------------------------------------------

  function automatic void zero_profile(output bin_array_t sample_i, output bin_array_t sample_q);
    for (int b = 0; b < BINS; b++) begin
      sample_i[b] = 0;
      sample_q[b] = 0;
    end
  endfunction

  // Low noise with a tone of the given amplitude and phase on each listed bin
  function automatic void peaks_profile(trk_random rng, int peak_bins [$], int amplitude, real phase,
                                        output bin_array_t sample_i, output bin_array_t sample_q);
    for (int b = 0; b < BINS; b++) begin
      sample_i[b] = rng.range(-6, 6);
      sample_q[b] = rng.range(-6, 6);
    end
    foreach (peak_bins[n]) begin
      if (peak_bins[n] < 0 || peak_bins[n] >= BINS)
        continue;
      sample_i[peak_bins[n]] = clip_sample(amplitude * $cos(phase + 0.7 * n));
      sample_q[peak_bins[n]] = clip_sample(amplitude * $sin(phase + 0.7 * n));
    end
  endfunction

  // Uniform random samples over the whole range
  function automatic void random_profile(trk_random rng, output bin_array_t sample_i,
                                         output bin_array_t sample_q);
    for (int b = 0; b < BINS; b++) begin
      sample_i[b] = rng.range(-2048, 2047);
      sample_q[b] = rng.range(-2048, 2047);
    end
  endfunction

endpackage
