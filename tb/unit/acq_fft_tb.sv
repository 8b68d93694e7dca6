// Unit testbench of acq_fft against the flow graph of the specification
`timescale 1ns / 1ps
module acq_fft_tb;

  localparam int LATENCY    = acq_pkg::FFT_LATENCY;
  localparam int MAX_FRAMES = 96;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_start = 1'b0;
  logic               in_inverse = 1'b0;
  logic signed [11:0] in_re = '0;
  logic signed [11:0] in_im = '0;
  logic               out_start;
  logic               out_inverse;
  logic [7:0]         out_index;
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;

  always #4.1665 clk = ~clk;

  acq_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_start    (in_start),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_start   (out_start),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // frame schedule
  int         frame_count = 0;
  int         frame_start    [MAX_FRAMES];
  bit         frame_inverse  [MAX_FRAMES];
  int         frame_in_re    [MAX_FRAMES][256];
  int         frame_in_im    [MAX_FRAMES][256];
  int         frame_out_re   [MAX_FRAMES][256];
  int         frame_out_im   [MAX_FRAMES][256];
  bit         frame_has_file [MAX_FRAMES];
  logic [23:0] file_out      [MAX_FRAMES][256];

  // reference arithmetic
  int twiddle_re [190];
  int twiddle_im [190];
  int work_re [256];
  int work_im [256];

  function automatic int sat(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int rhe(int value, int k);
    return (value + (1 << (k - 1)) - 1 + ((value >>> k) & 1)) >>> k;
  endfunction

  function automatic int half(int value);
    return sat(rhe(value, 1));
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  task automatic build_twiddles();
    real angle;
    for (int e = 0; e < 190; e++) begin
      angle = 2.0 * 3.14159265358979323846 * e / 256.0;
      twiddle_re[e] = int'(2048.0 * $cos(angle));
      twiddle_im[e] = int'(-2048.0 * $sin(angle));
    end
  endtask

  task automatic conjugate_work();
    for (int i = 0; i < 256; i++) begin
      work_im[i] = sat(-work_im[i]);
    end
  endtask

  task automatic transform_work();
    int n, a_re, a_im, c_re, c_im, base, j, e, t_re, t_im, product_re, product_im;
    for (int m = 0; m < 4; m++) begin
      n = 256 >> (2 * m);
      for (int b = 0; b < 256; b += n) begin
        for (int i = 0; i < n / 2; i++) begin
          a_re = work_re[b + i];
          a_im = work_im[b + i];
          c_re = work_re[b + i + n / 2];
          c_im = work_im[b + i + n / 2];
          work_re[b + i]         = half(a_re + c_re);
          work_im[b + i]         = half(a_im + c_im);
          work_re[b + i + n / 2] = half(a_re - c_re);
          work_im[b + i + n / 2] = half(a_im - c_im);
        end
        for (int h = 0; h < 2; h++) begin
          base = b + h * n / 2;
          for (int i = 0; i < n / 4; i++) begin
            a_re = work_re[base + i];
            a_im = work_im[base + i];
            c_re = work_re[base + i + n / 4];
            c_im = work_im[base + i + n / 4];
            if (h == 1) begin
              t_re = sat(c_im);
              t_im = sat(-c_re);
              c_re = t_re;
              c_im = t_im;
            end
            work_re[base + i]         = half(a_re + c_re);
            work_im[base + i]         = half(a_im + c_im);
            work_re[base + i + n / 4] = half(a_re - c_re);
            work_im[base + i + n / 4] = half(a_im - c_im);
          end
        end
        if (m < 3) begin
          for (int k1 = 0; k1 < 2; k1++) begin
            for (int k2 = 0; k2 < 2; k2++) begin
              for (int i = 0; i < n / 4; i++) begin
                j = b + k1 * n / 2 + k2 * n / 4 + i;
                e = i * (k1 + 2 * k2) * (256 / n);
                if (e != 0) begin
                  product_re = work_re[j] * twiddle_re[e] - work_im[j] * twiddle_im[e];
                  product_im = work_re[j] * twiddle_im[e] + work_im[j] * twiddle_re[e];
                  work_re[j] = sat(rhe(product_re, 11));
                  work_im[j] = sat(rhe(product_im, 11));
                end
              end
            end
          end
        end
      end
    end
  endtask

  task automatic add_frame(int start, bit inverse);
    for (int i = 0; i < 256; i++) begin
      work_re[i] = frame_in_re[frame_count][i];
      work_im[i] = frame_in_im[frame_count][i];
    end
    if (inverse) conjugate_work();
    transform_work();
    if (inverse) conjugate_work();
    for (int i = 0; i < 256; i++) begin
      frame_out_re[frame_count][i] = work_re[i];
      frame_out_im[frame_count][i] = work_im[i];
    end
    frame_start[frame_count]   = start;
    frame_inverse[frame_count] = inverse;
    frame_count++;
  endtask

  // stimulus kinds
  localparam int KIND_RANDOM  = 0;
  localparam int KIND_SAMPLES = 1;
  localparam int KIND_EXTREME = 2;
  localparam int KIND_TONE    = 3;
  localparam int KIND_COUNT   = 5;

  task automatic fill_frame(int kind);
    int bin, extreme;
    bin = $urandom_range(255);
    for (int i = 0; i < 256; i++) begin
      case (kind)
        KIND_RANDOM: begin
          frame_in_re[frame_count][i] = sign12(12'($urandom));
          frame_in_im[frame_count][i] = sign12(12'($urandom));
        end
        KIND_SAMPLES: begin
          frame_in_re[frame_count][i] = 16 * int'(signed'(8'($urandom)));
          frame_in_im[frame_count][i] = 16 * int'(signed'(8'($urandom)));
        end
        KIND_EXTREME: begin
          extreme = $urandom_range(3);
          frame_in_re[frame_count][i] = (extreme[0]) ? 2047 : -2048;
          frame_in_im[frame_count][i] = (extreme[1]) ? 2047 : -2048;
        end
        KIND_TONE: begin
          // clipped full-scale tone, a bin of the frame
          frame_in_re[frame_count][i] = sat(int'(2048.0 * 1.5 * $cos(2.0 * 3.14159265358979 * bin * i / 256.0)));
          frame_in_im[frame_count][i] = sat(int'(2048.0 * 1.5 * $sin(2.0 * 3.14159265358979 * bin * i / 256.0)));
        end
        default: begin
          // impulse of -2048 at one position
          frame_in_re[frame_count][i] = (i == bin) ? -2048 : 0;
          frame_in_im[frame_count][i] = (i == bin) ? -2048 : 0;
        end
      endcase
    end
  endtask

  // vectors of the model, when given
  logic [23:0] file_in  [8 * 256];
  logic [23:0] file_exp [8 * 256];
  logic [0:0]  file_dir [8];

  int vector_frames = 0;
  int vector_checked = 0;
  int reference_mismatches = 0;

  task automatic load_vectors(string folder, int first_start, int gap);
    int start;
    $readmemh({folder, "/fft_in.hex"}, file_in);
    $readmemh({folder, "/fft_out.hex"}, file_exp);
    $readmemh({folder, "/fft_dir.hex"}, file_dir);
    start = first_start;
    for (int f = 0; f < 8; f++) begin
      for (int i = 0; i < 256; i++) begin
        frame_in_re[frame_count][i] = sign12(file_in[f * 256 + i][11:0]);
        frame_in_im[frame_count][i] = sign12(file_in[f * 256 + i][23:12]);
        file_out[frame_count][i]    = file_exp[f * 256 + i];
      end
      frame_has_file[frame_count] = 1'b1;
      add_frame(start, file_dir[f][0]);
      vector_frames++;
      start += 256 + gap;
    end
  endtask

  // schedule: back to back, then with gaps of every kind
  int next_start;
  int last_cycle;
  int gaps [14] = '{0, 0, 0, 1, 2, 3, 5, 17, 64, 127, 129, 255, 256, 700};
  string vector_folder;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    build_twiddles();

    next_start = 10;
    if ($value$plusargs("vectors=%s", vector_folder)) begin
      load_vectors(vector_folder, next_start, 0);
      next_start = frame_start[frame_count - 1] + 256 + 33;
      load_vectors(vector_folder, next_start, 41);
      next_start = frame_start[frame_count - 1] + 256;
    end

    while (frame_count < MAX_FRAMES) begin
      fill_frame(frame_count % KIND_COUNT);
      add_frame(next_start, 1'($urandom_range(1)));
      next_start += 256 + gaps[$urandom_range(13)];
    end
    last_cycle = next_start + LATENCY + 300;
  end

  // drive and check, inputs of cycle t are set after edge t
  int cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int starts_seen = 0;
  int active_in;
  int active_out;
  int position;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);

      // outputs presented in this cycle
      active_out = -1;
      for (int f = 0; f < frame_count; f++) begin
        if (cycle >= frame_start[f] + LATENCY && cycle < frame_start[f] + LATENCY + 256) begin
          active_out = f;
        end
      end
      if (out_start !== (active_out >= 0 && cycle == frame_start[active_out] + LATENCY)) begin
        errors++;
        $display("cycle %0d: out_start %0b unexpected", cycle, out_start);
      end
      if (out_start) starts_seen++;
      if (active_out >= 0) begin
        position = cycle - frame_start[active_out] - LATENCY;
        if (out_index !== 8'(position) || out_inverse !== frame_inverse[active_out] ||
            int'(out_re) != frame_out_re[active_out][position] ||
            int'(out_im) != frame_out_im[active_out][position]) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d frame %0d position %0d: got %0d %0d index %0d inverse %0b, expected %0d %0d inverse %0b",
                     cycle, active_out, position, out_re, out_im, out_index, out_inverse,
                     frame_out_re[active_out][position], frame_out_im[active_out][position],
                     frame_inverse[active_out]);
          end
        end
        if (frame_has_file[active_out]) begin
          if ({out_im, out_re} !== file_out[active_out][position]) begin
            errors++;
            if (errors < 20) begin
              $display("cycle %0d frame %0d position %0d: got %h, vector file %h", cycle, active_out,
                       position, {out_im, out_re}, file_out[active_out][position]);
            end
          end
          vector_checked++;
          if (file_out[active_out][position] !=
              {12'(frame_out_im[active_out][position]), 12'(frame_out_re[active_out][position])}) begin
            reference_mismatches++;
          end
        end
        words_checked++;
      end

      // inputs for this cycle
      active_in = -1;
      for (int f = 0; f < frame_count; f++) begin
        if (cycle >= frame_start[f] && cycle < frame_start[f] + 256) begin
          active_in = f;
        end
      end
      if (active_in >= 0) begin
        position   = cycle - frame_start[active_in];
        in_start   = (position == 0);
        in_inverse = (position == 0) ? frame_inverse[active_in] : 1'($urandom);
        in_re      = 12'(frame_in_re[active_in][position]);
        in_im      = 12'(frame_in_im[active_in][position]);
      end else begin
        in_start   = 1'b0;
        in_inverse = 1'($urandom);
        in_re      = 12'($urandom);
        in_im      = 12'($urandom);
      end

      if (cycle == last_cycle) begin
        $display("cycle %0d: frames %0d (vector frames %0d), words checked %0d, vector words %0d, starts %0d, errors %0d",
                 cycle, frame_count, vector_frames, words_checked, vector_checked, starts_seen, errors);
        if (vector_frames > 0) begin
          $display("reference against vector file: %0d words differ", reference_mismatches);
        end
        if (errors == 0 && starts_seen == frame_count && words_checked == 256 * frame_count) begin
          $display("%0d passed, 0 failed", words_checked);
        end else begin
          $display("%0d passed, %0d failed", words_checked - errors, errors);
        end
        $finish;
      end
    end
  end

endmodule
