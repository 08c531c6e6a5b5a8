// Engine datapath testbench

module tb_engine_datapath;

  localparam int MAX_CASES = 512;
  localparam int MAX_CYCLES = 1 << 19;
  localparam int REPORTED_ERRORS = 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        reset_n;
  logic        load_enable;
  logic        load_pair;
  logic        load_swap;
  logic        load_zero_odd;
  logic [47:0] word_even;
  logic [47:0] word_odd;
  logic        operand_enable;
  logic [2:0]  operand_select;
  logic [7:0]  twiddle_address;
  logic        halve;
  logic        product_shift16;
  logic        product_unused;
  logic        result_valid;
  logic [47:0] result_p;
  logic [47:0] result_q;

  ec_engine_datapath u_datapath (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .load_enable     (load_enable),
    .load_pair       (load_pair),
    .load_swap       (load_swap),
    .load_zero_odd   (load_zero_odd),
    .word_even       (word_even),
    .word_odd        (word_odd),
    .operand_enable  (operand_enable),
    .operand_select  (operand_select),
    .twiddle_address (twiddle_address),
    .halve           (halve),
    .product_shift16 (product_shift16),
    .product_unused  (product_unused),
    .result_valid    (result_valid),
    .result_p        (result_p),
    .result_q        (result_q)
  );

  // Cycle controls as the vector generator packs them
  typedef struct packed {
    logic [14:0] unused;
    logic       destination;
    logic [5:0] index_q;
    logic       write_q;
    logic [5:0] index_p;
    logic       write_p;
    logic       result;
    logic       shift16;
    logic       halve;
    logic [7:0] twiddle;
    logic [2:0] select;
    logic       operand;
    logic       source;
    logic [5:0] odd;
    logic [5:0] even;
    logic       odd_valid;
    logic       even_valid;
    logic       zero_odd;
    logic       swap;
    logic       pair;
    logic       load;
  } controls_t;

  logic [47:0] input_words [MAX_CASES * 64];
  logic [47:0] expected_words [MAX_CASES * 64];
  logic [63:0] cycle_words [MAX_CYCLES];
  logic [47:0] banks [2][64];

  int    case_count;
  int    case_cycles [MAX_CASES];
  int    result_banks [MAX_CASES];
  string case_names [MAX_CASES];
  int    errors;
  int    failed_cases;
  int    total_cycles;
  int    seed;
  string vector_folder;

  function automatic logic [47:0] random_word();
    return {$urandom(), $urandom()} & 48'hffff_ffff_ffff;
  endfunction

  // Read the case list, the words and the cycles
  task automatic read_vectors();
    int    file;
    int    cycles;
    int    bank;
    string name;
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "FAIL: no +vectors=FOLDER given");
    end
    file = $fopen({vector_folder, "/cases.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s/cases.txt", vector_folder);
    end
    case_count = 0;
    while ($fscanf(file, "%d %d %s\n", cycles, bank, name) == 3) begin
      if (case_count == MAX_CASES) begin
        $fatal(1, "FAIL: more than %0d cases", MAX_CASES);
      end
      case_cycles[case_count] = cycles;
      result_banks[case_count] = bank;
      case_names[case_count] = name;
      total_cycles += cycles;
      case_count++;
    end
    $fclose(file);
    if (case_count == 0) begin
      $fatal(1, "FAIL: no cases in %s/cases.txt", vector_folder);
    end
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL: %0d cycles exceed %0d", total_cycles, MAX_CYCLES);
    end
    $readmemh({vector_folder, "/inputs.hex"}, input_words, 0, case_count * 64 - 1);
    $readmemh({vector_folder, "/expected.hex"}, expected_words, 0, case_count * 64 - 1);
    $readmemh({vector_folder, "/cycles.hex"}, cycle_words, 0, total_cycles - 1);
  endtask

  // Drive one cycle's controls, with random values on every input that is not enabled
  // An operation's product is discarded unless its q result is written three cycles on.
  task automatic drive(input controls_t controls, input controls_t result_controls);
    load_enable = controls.load;
    load_pair = controls.load ? controls.pair : 1'($urandom());
    load_swap = controls.load ? controls.swap : 1'($urandom());
    load_zero_odd = controls.load ? controls.zero_odd : 1'($urandom());
    word_even = (controls.load && controls.even_valid) ? banks[controls.source][controls.even] : random_word();
    word_odd = (controls.load && controls.odd_valid) ? banks[controls.source][controls.odd] : random_word();
    operand_enable = controls.operand;
    operand_select = controls.operand ? controls.select : 3'($urandom());
    twiddle_address = controls.operand ? controls.twiddle : 8'($urandom());
    halve = controls.operand ? controls.halve : 1'($urandom());
    product_shift16 = controls.operand ? controls.shift16 : 1'($urandom());
    product_unused = controls.operand ? ~result_controls.write_q : 1'($urandom());
  endtask

  // Take this cycle's results into the destination bank
  task automatic collect(input controls_t controls, input int cycle, inout int case_errors);
    if (result_valid !== controls.result) begin
      case_errors++;
      if (case_errors <= REPORTED_ERRORS) begin
        $display("  cycle %0d: result_valid %b, expected %b", cycle, result_valid, controls.result);
      end
    end
    if (controls.write_p) begin
      banks[controls.destination][controls.index_p] = result_p;
    end
    if (controls.write_q) begin
      banks[controls.destination][controls.index_q] = result_q;
    end
  endtask

  task automatic run_case(input int number, inout int base);
    controls_t controls;
    int case_errors;
    int bank;
    case_errors = 0;
    for (int i = 0; i < 64; i++) begin
      banks[0][i] = input_words[number * 64 + i];
      banks[1][i] = random_word();
    end

    for (int cycle = 0; cycle < case_cycles[number]; cycle++) begin
      controls = controls_t'(cycle_words[base + cycle]);
      collect(controls, cycle, case_errors);
      drive(controls, (cycle + 3 < case_cycles[number]) ? controls_t'(cycle_words[base + cycle + 3]) : controls_t'(0));
      @(posedge clk);
      #1;
    end
    base += case_cycles[number];

    // Compare the result bank with the model
    bank = result_banks[number];
    for (int i = 0; i < 64; i++) begin
      if (banks[bank][i] !== expected_words[number * 64 + i]) begin
        case_errors++;
        if (case_errors <= REPORTED_ERRORS) begin
          $display("  word %2d: re %0d im %0d, expected re %0d im %0d", i,
                   $signed(banks[bank][i][23:0]), $signed(banks[bank][i][47:24]),
                   $signed(expected_words[number * 64 + i][23:0]),
                   $signed(expected_words[number * 64 + i][47:24]));
        end
      end
    end
    errors += case_errors;
    if (case_errors != 0) begin
      failed_cases++;
    end
    $display("case %3d  %-40s %4d cycles  %s", number, case_names[number], case_cycles[number],
             (case_errors == 0) ? "ok" : $sformatf("FAILED, %0d errors", case_errors));
  endtask

  initial begin
    int base;
    controls_t idle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors();
    $display("datapath: %0d cases, %0d cycles from %s", case_count, total_cycles, vector_folder);

    // Reset the stage valids
    idle = '0;
    reset_n = 1'b0;
    drive(idle, idle);
    repeat (4) @(posedge clk);
    #1;
    reset_n = 1'b1;

    base = 0;
    for (int number = 0; number < case_count; number++) begin
      run_case(number, base);
    end

    if (errors != 0) begin
      $display("FAIL: datapath, %0d of %0d cases failed, %0d errors", failed_cases, case_count, errors);
      $fatal(1, "datapath results differ from the model");
    end
    $display("PASS: datapath, %0d cases and %0d cycles match the model", case_count, total_cycles);
    $finish;
  end

endmodule
