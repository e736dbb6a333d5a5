// ============================================================================
// engine_tb_digest.svh : stimulus digest, model stream digests
// ============================================================================

  // ==========================================================================
  // Scenarios of release 1
  // ==========================================================================
  // Their stimuli must stay exactly as released: the digests below are only
  // meaningful while the same offers reach the model in the same cycles.
  string release1_scenarios [] = '{
      "insert_storm", "trickle_inserts", "evict_race", "overload_spill", "overload_all", "responses_held",
      "link_flap_short", "link_flap_long", "one_worker", "zero_workers", "hot_session", "seed_write",
      "slow_responses", "collide", "mixed", "secded_single", "secded_double", "host_table", "engine_reset",
      "host_reset", "stalls",
      "case:engine_mover", "case:engine_order", "case:engine_outcomes", "case:engine_overload_all",
      "case:engine_stash_full", "case:murphi_insert_fail_pin", "case:murphi_late_response_reinsert",
      "case:murphi_lost_clear_late", "case:murphi_mask_after_port_down", "case:murphi_pin_wrap_disable",
      "case:murphi_pin_wrap_repin"};

  function automatic bit is_release1_scenario(input string name);
    foreach (release1_scenarios[i]) if (release1_scenarios[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // FNV-1a over the model's decisions and trace records
  // ==========================================================================
  // Each item adds its bench cycle and its value, eight bytes each, low byte
  // first, so a decision made in another cycle changes the digest too.
  localparam longint unsigned FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned FNV_PRIME  = 64'h0000_0100_0000_01B3;

  longint unsigned stream_digest [2] = '{FNV_OFFSET, FNV_OFFSET};
  longint          stream_items [2] = '{0, 0};
  bit              digest_closed = 1'b0;

  function automatic void digest_add(input int stream, input longint cycle, input logic [63:0] value);
    logic [127:0] bytes;
    if (digest_closed) return;
    bytes = {64'(cycle), value};
    for (int i = 0; i < 16; i++) begin
      stream_digest[stream] = stream_digest[stream] ^ 64'(bytes[8 * i +: 8]);
      stream_digest[stream] = stream_digest[stream] * FNV_PRIME;
    end
    stream_items[stream]++;
  endfunction

  function automatic void digest_close();
    digest_closed = 1'b1;
  endfunction

  // A table write record holds its location as digest, where release 1 held
  // the row or slot alone (location bits 12:0). The trace stream takes such a
  // record in its release 1 form. The full record is still compared with the
  // RTL's, and release 1 records pass unchanged.
  function automatic logic [63:0] release1_record(input logic [63:0] value);
    trace_record_t record;
    record = trace_record_t'(value);
    if (record.kind == TR_CONFIG && record.outcome == 4'd1) record.digest[15:13] = 3'd0;
    return 64'(record);
  endfunction

  // ==========================================================================
  // Stimulus digest
  // ==========================================================================
  // FNV-1a over the engine's inputs and the bench cycle, in every cycle in
  // which the inputs change. While the engine is in reset only the two reset
  // levels count, because the other inputs may come from flops that are not
  // reset yet. Equal digests of two builds mean that the engine saw the same
  // stimulus in the same cycles.
  localparam int STIMULUS_BITS = 234;

  longint unsigned          stimulus_digest = FNV_OFFSET;
  longint                   stimulus_changes = 0;
  logic [STIMULUS_BITS-1:0] stimulus_last = '0;
  bit                       stimulus_trace = 1'b0;

  initial stimulus_trace = $test$plusargs("stimulus_trace");

  function automatic void stimulus_add(input longint cycle, input logic [STIMULUS_BITS-1:0] inputs);
    logic [STIMULUS_BITS+63:0] bytes;
    if (inputs === stimulus_last) return;
    stimulus_last = inputs;
    stimulus_changes++;
    bytes = {inputs, 64'(cycle)};
    for (int i = 0; i < (STIMULUS_BITS + 64 + 7) / 8; i++) begin
      stimulus_digest = stimulus_digest ^ 64'(8'(bytes >> (8 * i)));
      stimulus_digest = stimulus_digest * FNV_PRIME;
    end
    if (stimulus_trace) $display("STIMULUS_TRACE %0d %h", cycle, inputs);
  endfunction

  function automatic void stimulus_report();
    string draws = "";
    for (int s = 0; s < RANDOM_STREAMS; s++) draws = {draws, s == 0 ? "" : "/", $sformatf("%0d", random_count[s])};
    $display("STIMULUS %s %0d %s %0d %016h %s", test_name, run_seed, full_length ? "full" : "short",
             stimulus_changes, stimulus_digest, draws);
  endfunction

  // ==========================================================================
  // Check against tests/cases/release1_digests.txt
  // ==========================================================================
  function automatic void digest_check();
    string           directory;
    string           path;
    string           text;
    string           name;
    string           length;
    string           verdict;
    int              file;
    int              seed;
    longint          items [2];
    longint unsigned value [2];
    bit              found = 1'b0;
    string           reason;

    if (!is_release1_scenario(test_name)) return;
    digest_close();
    length = full_length ? "full" : "short";
    $display("DIGEST %s %0d %s %0d %016h %0d %016h", test_name, run_seed, length, stream_items[0],
             stream_digest[0], stream_items[1], stream_digest[1]);
    if ($test$plusargs("digest_generate")) return;

    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    path = {directory, "/release1_digests.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("release 1 digests file %s not found", path));
      return;
    end
    while (!found && $fgets(text, file) != 0) begin
      if (text.len() == 0 || text.substr(0, 0) == "#") continue;
      if ($sscanf(text, "%s %d %s %d %h %d %h %s", name, seed, length, items[0], value[0], items[1], value[1],
                  verdict) < 7)
        continue;
      if (name == test_name && seed == int'(run_seed) && length == (full_length ? "full" : "short"))
        found = 1'b1;
    end
    $fclose(file);
    if (!found) begin
      tb_error($sformatf("no release 1 digest of %s seed %0d at %s length in %s", test_name, run_seed,
                         full_length ? "full" : "short", path));
      return;
    end
    // A run listed as changed must differ, so that the list stays exact
    if (changed_from_release1(directory, reason)) begin
      if (items[0] == stream_items[0] && value[0] == stream_digest[0] && items[1] == stream_items[1] &&
          value[1] == stream_digest[1])
        tb_error($sformatf("%s seed %0d listed as changed from release 1 (%s), but both streams match",
                           test_name, run_seed, reason));
      else
        $display("release 1 digests differ as listed: %s", reason);
      return;
    end
    if (items[0] != stream_items[0] || value[0] != stream_digest[0])
      tb_error($sformatf("decision stream differs from release 1: %0d decisions digest %016h, release 1 %0d %016h",
                         stream_items[0], stream_digest[0], items[0], value[0]));
    if (items[1] != stream_items[1] || value[1] != stream_digest[1])
      tb_error($sformatf("trace stream differs from release 1: %0d records digest %016h, release 1 %0d %016h",
                         stream_items[1], stream_digest[1], items[1], value[1]));
    if (items[0] == stream_items[0] && value[0] == stream_digest[0] && items[1] == stream_items[1] &&
        value[1] == stream_digest[1])
      $display("release 1 digests matched: %0d decisions, %0d trace records", items[0], items[1]);
  endfunction

  // ==========================================================================
  // Runs whose streams differ from release 1 by a stated change
  // ==========================================================================
  // tests/cases/release1_changed.txt: scenario, seed or *, length or *, and
  // the reason. A line that cannot be read fails the run.
  function automatic bit changed_from_release1(input string directory, output string reason);
    string path;
    string text;
    string name;
    string seed;
    string length;
    int    file;
    int    offset;
    bit    found = 1'b0;

    reason = "";
    path = {directory, "/release1_changed.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("release 1 change list %s not found", path));
      return 1'b0;
    end
    while (!found && $fgets(text, file) != 0) begin
      if (text.len() <= 1 || text.substr(0, 0) == "#") continue;
      if ($sscanf(text, "%s %s %s", name, seed, length) != 3) begin
        tb_error($sformatf("unreadable line in %s: %s", path, text));
        continue;
      end
      if (name != test_name) continue;
      if (seed != "*" && seed != $sformatf("%0d", run_seed)) continue;
      if (length != "*" && length != (full_length ? "full" : "short")) continue;
      found = 1'b1;
      offset = 0;
      for (int field = 0; field < 3; field++) begin
        while (offset < text.len() && (text[offset] == " " || text[offset] == "\t")) offset++;
        while (offset < text.len() && text[offset] != " " && text[offset] != "\t") offset++;
      end
      while (offset < text.len() && (text[offset] == " " || text[offset] == "\t")) offset++;
      reason = text.substr(offset, text.len() - 2);
      if (reason.len() == 0) tb_error($sformatf("no reason for %s in %s", test_name, path));
    end
    $fclose(file);
    return found;
  endfunction
