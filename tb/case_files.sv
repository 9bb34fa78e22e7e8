// Reference case files

`timescale 1ns/1ps

class case_files;

  static logic [31:0] store [$];
  static string path [$];
  static int length [$];
  static int exponent [$];
  static int base [$];
  static logic [63:0] twiddle [2][256];
  static logic [63:0] large_twiddle [2][256];
  static string problem = "";

  static function string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == 8'h20 || text[first] == 8'h09)) first++;
    while (last >= first && (text[last] == 8'h0A || text[last] == 8'h0D || text[last] == 8'h20 || text[last] == 8'h09)) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  static function bit is_hex(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read the values of a file, skipping blank and // lines. Every other line
  // must hold exactly the given number of hex digits.
  static function int read_values(string file_path, int digits, ref logic [63:0] values [$]);
    string line;
    int file;
    logic [63:0] value;
    values.delete();
    file = $fopen(file_path, "r");
    if (file == 0) begin
      problem = $sformatf("cannot open %s", file_path);
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      line = trim(line);
      if (line.len() == 0) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() != digits || !is_hex(line) || $sscanf(line, "%h", value) != 1) begin
        problem = $sformatf("%s: line '%s' is not %0d hex digits", file_path, line, digits);
        $fclose(file);
        return 0;
      end
      values.push_back(value);
    end
    $fclose(file);
    return 1;
  endfunction

  static function int magnitude_bits(logic [15:0] part);
    logic [14:0] magnitude;
    int bits;
    magnitude = part[15] ? ~part[14:0] : part[14:0];
    bits = 0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude[bit_index]) bits = bit_index + 1;
    end
    return bits;
  endfunction

  static function logic [15:0] round_part(logic [15:0] part, int scale);
    logic signed [16:0] value;
    value = 17'(signed'(part));
    if (scale > 0) value = (value + (17'sd1 <<< (scale - 1))) >>> scale;
    return value[15:0];
  endfunction

  // A user whose only nonzero input is sample 0 keeps that value in every
  // element of every pass, always under a unit twiddle, so each output is
  // the sample rounded once for each pass scale. The scale limits are 2 for
  // the radix-2 passes and 3 for the others.
  static function int single(int points, logic [31:0] sample, string file_path);
    int rest;
    int a;
    int b;
    int c;
    int limits [$];
    int scales [$];
    int headroom;
    int scale;
    logic [15:0] real_part;
    logic [15:0] imaginary_part;

    rest = points / 12;
    a = 0;
    b = 0;
    c = 0;
    while (rest > 1 && rest % 2 == 0) begin rest = rest / 2; a++; end
    while (rest > 1 && rest % 3 == 0) begin rest = rest / 3; b++; end
    while (rest > 1 && rest % 5 == 0) begin rest = rest / 5; c++; end
    limits.push_back(2);
    for (int i = 0; i < (a + 1) / 2; i++) limits.push_back(3);
    if ((a + 1) % 2 == 1) limits.push_back(2);
    for (int i = 0; i <= b; i++) limits.push_back(3);
    for (int i = 0; i < c; i++) limits.push_back(3);

    real_part = sample[15:0];
    imaginary_part = sample[31:16];

    // Keep the scales in a queue, because an integer summed in this loop
    // reads back as zero after it in Verilator 5.046.
    for (int i = 0; i < limits.size(); i++) begin
      headroom = 15 - (magnitude_bits(real_part) > magnitude_bits(imaginary_part) ? magnitude_bits(real_part) : magnitude_bits(imaginary_part));
      scale = limits[i] > headroom ? limits[i] - headroom : 0;
      scales.push_back(scale);
      real_part = round_part(real_part, scale);
      imaginary_part = round_part(imaginary_part, scale);
    end

    path.push_back(file_path);
    length.push_back(points);
    exponent.push_back(scales.sum());
    base.push_back(store.size());
    store.push_back(sample);
    for (int i = 1; i < points; i++) store.push_back(32'h0);
    for (int i = 0; i < points; i++) store.push_back({imaginary_part, real_part});
    return path.size() - 1;
  endfunction

  // Load tests/cases/user_<N>_<name>.hex once and return its index, or -1.
  // The name single_<8 hex digits> stands for a user of that sample and
  // zeros, whose result is computed here.
  static function int load(int points, string name);
    string file_path;
    logic [63:0] values [$];
    logic [31:0] sample;
    int index;

    file_path = $sformatf("tests/cases/user_%0d_%s.hex", points, name);
    foreach (path[i]) begin
      if (path[i] == file_path) return i;
    end
    if (name.len() == 15 && name.substr(0, 6) == "single_" && is_hex(name.substr(7, 14))) begin
      void'($sscanf(name.substr(7, 14), "%h", sample));
      return single(points, sample, file_path);
    end
    if (!read_values(file_path, 8, values)) return -1;
    if (values.size() < 2 || values[0] != 64'(points)) begin
      problem = $sformatf("%s does not start with N = %0d", file_path, points);
      return -1;
    end
    if (values.size() != 2 + 2 * points) begin
      problem = $sformatf("%s holds %0d values, expected %0d", file_path, values.size(), 2 + 2 * points);
      return -1;
    end
    if (values[1] > 31) begin
      problem = $sformatf("%s gives exponent %0d", file_path, values[1]);
      return -1;
    end

    index = path.size();
    path.push_back(file_path);
    length.push_back(points);
    exponent.push_back(int'(values[1]));
    base.push_back(store.size());
    for (int i = 2; i < values.size(); i++) store.push_back(values[i][31:0]);
    return index;
  endfunction

  static function bit read_twiddle_image(string file_path, ref logic [63:0] values [$]);
    if (!read_values(file_path, 16, values)) return 1'b0;
    if (values.size() != 256) begin
      problem = $sformatf("%s holds %0d words, expected 256", file_path, values.size());
      return 1'b0;
    end
    return 1'b1;
  endfunction

  static function bit load_twiddles(int bank);
    logic [63:0] values [$];
    if (!read_twiddle_image($sformatf("tests/cases/twiddle_bank_%0d.hex", bank), values)) return 1'b0;
    foreach (values[i]) twiddle[bank][i] = values[i];
    return 1'b1;
  endfunction

  // images with entries of more than unit magnitude
  static function bit load_large_twiddles(int bank);
    logic [63:0] values [$];
    if (!read_twiddle_image($sformatf("tests/cases/twiddle_large_bank_%0d.hex", bank), values)) return 1'b0;
    foreach (values[i]) large_twiddle[bank][i] = values[i];
    return 1'b1;
  endfunction

  static function logic [31:0] input_sample(int vector, int index);
    return store[base[vector] + index];
  endfunction

  static function logic [31:0] output_sample(int vector, int index);
    return store[base[vector] + length[vector] + index];
  endfunction

endclass
