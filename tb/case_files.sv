// Reference case files

`timescale 1ns/1ps

class case_files;

  static logic [31:0] store [$];
  static string path [$];
  static int length [$];
  static int exponent [$];
  static int base [$];
  static logic [63:0] twiddle [2][256];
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

  // Load tests/cases/user_<N>_<name>.hex once and return its index, or -1.
  static function int load(int points, string name);
    string file_path;
    logic [63:0] values [$];
    int index;

    file_path = $sformatf("tests/cases/user_%0d_%s.hex", points, name);
    foreach (path[i]) begin
      if (path[i] == file_path) return i;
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

  static function bit load_twiddles(int bank);
    string file_path;
    logic [63:0] values [$];
    file_path = $sformatf("tests/cases/twiddle_bank_%0d.hex", bank);
    if (!read_values(file_path, 16, values)) return 1'b0;
    if (values.size() != 256) begin
      problem = $sformatf("%s holds %0d words, expected 256", file_path, values.size());
      return 1'b0;
    end
    foreach (values[i]) twiddle[bank][i] = values[i];
    return 1'b1;
  endfunction

  static function logic [31:0] input_sample(int vector, int index);
    return store[base[vector] + index];
  endfunction

  static function logic [31:0] output_sample(int vector, int index);
    return store[base[vector] + length[vector] + index];
  endfunction

endclass
