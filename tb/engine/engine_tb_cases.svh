// ============================================================================
// engine_tb_cases.svh : directed operation scripts from tests/cases
// ============================================================================

  // ==========================================================================
  // Script language
  // ==========================================================================
  // key NAME random | value HEX | row0 ROW | same0 OTHER | same OTHER | mark OTHER
  //                                  mark: way 0 row that differs from the
  //                                  other key's in bit 10 alone, so the two
  //                                  share a dispatch mark
  //                                  random, row0, same0 and mark take a
  //                                  trailing port PORT, the session's
  //                                  ingress port
  // request NAME [OUTCOME]
  // consecutive NAME OTHER           the latest operations of the two taken
  //                                  in the packet slots of consecutive frames
  // response NAME [OUTCOME]          oldest held response of the session,
  //                                  waiting for its request's decision
  // response_newest NAME [OUTCOME]   newest held response of the session
  // fake_response NAME WORKER PIN_EPOCH [OUTCOME]
  // frames N
  // decided                          every operation offered so far decided
  // config ADDR VALUE                answered by the host port
  // config_port_race ADDR VALUE UP NAME [OUTCOME]
  //                                  a write, the port up levels UP from the
  //                                  cycle after the engine takes it, and a
  //                                  request offered in the first packet slot
  //                                  after their port event's issue, whose
  //                                  candidate must meet the port clear
  // ports UP OVERLOAD
  // pin_port NAME up | down          port of the session's pinned worker
  // respond on | off                 automatic responses instead of held ones
  // quota PORT | all VALUE           SESSION_QUOTA through the host port
  // sessions NAME COUNT              SESSIONS of the session's ingress port
  // double_error NAME                two bits of the session's row flipped,
  //                                  its requests held to the pin rules
  //                                  until a miss of it reads the row
  // table_write LOCATION [ENTRY]     TABLE_WRITE of the entry's data bits
  // count NAME N [PIN_EPOCH]         sum of the session's current and older
  //                                  counts, read through the host port
  // engine_reset                     engine domain reset alone
  // pin_reset                        reset pin alone for four cycles, once
  //                                  the operation offered last is taken,
  //                                  and the insert hold it loads kept
  // audit
  longint unsigned case_keys [string];

  // Candidates whose port goes down on the edge before their decision. The
  // release 1 engine and the model stand-in of the planted model faults have
  // no load tracker to watch.
  longint candidate_port_clears = 0;

`ifndef ENGINE_TB_RELEASE1
`ifndef ENGINE_TB_STAND_IN
  always @(posedge clk_engine)
    if (u_engine.u_tracker.draw_prepare &&
        (u_engine.u_tracker.port_down_q[u_engine.u_tracker.draw_first] ||
         u_engine.u_tracker.port_down_q[u_engine.u_tracker.draw_second]))
      candidate_port_clears++;
`endif
`endif

  int              case_null_next = 0;

  function automatic int outcome_code(input int kind, input string name);
    for (int i = 0; i < 10; i++) if (outcome_name(kind, i) == name) return i;
    return -2;
  endfunction

  // A new key on the given way 0 row, entering on the given port unless it
  // is negative
  function automatic longint unsigned key_on_row0(input int row, input int port, input int line);
    longint unsigned key;
    for (int tries = 0; tries < 256; tries++) begin
      key = key_for_row0(next_key(), row);
      if (port < 0 || key_port(key) == port) return key;
    end
    tb_error($sformatf("case line %0d: no key of port %0d found on row %0d", line, port, row));
    return key;
  endfunction

  function automatic bit case_key(input string name, output longint unsigned key, input int line);
    if (!case_keys.exists(name)) begin
      tb_error($sformatf("case line %0d: key %s not defined", line, name));
      key = 0;
      return 1'b0;
    end
    key = case_keys[name];
    return 1'b1;
  endfunction

  // Ledger item of a held response of the session, waiting for its
  // request's decision. The newest is taken once every operation offered
  // so far is decided.
  task automatic held_response(input longint unsigned key, input bit newest, output int found);
    found = -1;
    for (int waited = 0; newest && waited < 256 && (op_queue.size() != 0 || op_presented || model_pending.size() != 0);
         waited++)
      wait_frames(1);
    // the request may still be queued or in the pipeline
    for (int waited = 0; found < 0 && waited < 256; waited++) begin
      foreach (ledger[id])
        if ((found < 0 || newest) && ledger[id].key == key && ledger[id].held && !ledger[id].queued) found = id;
      if (found < 0) wait_frames(1);
    end
  endtask

  task automatic run_case(input string name);
    string           directory;
    string           path;
    string           text;
    string           command;
    string           word [6];
    int              file;
    int              line = 0;
    int              fields;
    int              number;
    int              code;
    longint unsigned key;
    longint unsigned other;
    logic [31:0]     value;
    logic [31:0]     address;

    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    path = {directory, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("case file %s not found", path));
      return;
    end
    build_null_keys();
    for (int p = 0; p < PORTS; p++) hold_port[p] = 1'b1;
    queue_limit = 64;

    while ($fgets(text, file) != 0) begin
      line++;
      foreach (word[i]) word[i] = "";
      fields = $sscanf(text, "%s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5]);
      // The count returned is -1 on a line with fewer words than fields, so
      // the words themselves are looked at.
      command = word[0].len() == 0 || word[0].substr(0, 0) == "#" ? "" : word[0];
      case (command)
        "key": begin
          int port = -1;
          int option = word[2] == "random" ? 3 : 4;
          if (word[option] == "port" && word[2] inside {"random", "row0", "same0", "mark"} &&
              word[option + 1].len() == 1 && word[option + 1][0] inside {["0":"7"]})
            port = word[option + 1].atoi();
          if (word[option] != "" && port < 0)
            tb_error($sformatf("case line %0d: key option %s %s", line, word[option], word[option + 1]));
          case (word[2])
            "random": case_keys[word[1]] = port < 0 ? next_key() : key_of_port(port);
            "value": begin
              void'($sscanf(word[3], "%h", key));
              case_keys[word[1]] = key;
            end
            "row0": begin
              void'($sscanf(word[3], "%d", number));
              case_keys[word[1]] = key_on_row0(number, port, line);
            end
            "same0": if (case_key(word[3], other, line))
              case_keys[word[1]] = key_on_row0(tb_hash(0, other), port, line);
            "mark": if (case_key(word[3], other, line))
              case_keys[word[1]] = key_on_row0(tb_hash(0, other) ^ 1024, port, line);
            "same": if (case_key(word[3], other, line)) begin
              if (case_null_next >= null_keys.size()) tb_error("case: no null keys left");
              else case_keys[word[1]] = other ^ null_keys[case_null_next++];
            end
            default: tb_error($sformatf("case line %0d: key kind %s", line, word[2]));
          endcase
          if (case_keys.exists(word[1])) begin
            key = case_keys[word[1]];
            if (em_hash(model, 0, key) != tb_hash(0, key) || em_hash(model, 1, key) != tb_hash(1, key))
              tb_error($sformatf("case line %0d: model rows %0d/%0d of key %h, section 6 gives %0d/%0d", line,
                                 em_hash(model, 0, key), em_hash(model, 1, key), key, tb_hash(0, key), tb_hash(1, key)));
            tb_note($sformatf("key %s = %h rows %0d/%0d", word[1], key, tb_hash(0, key), tb_hash(1, key)));
          end
        end

        "request": if (case_key(word[1], key, line)) begin
          code = word[2] == "" ? -1 : outcome_code(0, word[2]);
          if (code == -2) tb_error($sformatf("case line %0d: outcome %s", line, word[2]));
          push_request(key, code);
        end

        "response", "response_newest": if (case_key(word[1], key, line)) begin
          int found;
          code = word[2] == "" ? -1 : outcome_code(1, word[2]);
          if (code == -2) tb_error($sformatf("case line %0d: outcome %s", line, word[2]));
          held_response(key, command == "response_newest", found);
          if (found < 0) tb_error($sformatf("case line %0d: no held request of %s", line, word[1]));
          else queue_response(found, code);
        end

        "fake_response": if (case_key(word[1], key, line)) begin
          queued_op_t next;
          int worker;
          int pin_epoch;
          void'($sscanf(word[2], "%d", worker));
          void'($sscanf(word[3], "%d", pin_epoch));
          code = word[4] == "" ? -1 : outcome_code(1, word[4]);
          next.op = '0;
          next.op.kind = OP_RESPONSE;
          next.op.key = key;
          next.op.tag.worker = 6'(worker);
          next.op.tag.pin_epoch = 2'(pin_epoch);
          next.op.tag.generation = 3'(em_reg(model, int'(REG_WORKER_GEN) + worker));
          next.op.tag.port = 3'd2;
          next.op.port = 3'(worker_port[worker]);
          next.ledger_id = -1;
          next.expect_outcome = code;
          op_queue.push_back(next);
        end

        "consecutive": if (case_key(word[1], key, line) && case_key(word[2], other, line)) begin
          longint first = -1;
          longint second = -1;
          foreach (recent_taken[i]) begin
            if (recent_taken[i].key == key) first = recent_taken[i].engine_cycle - INIT_CYCLES;
            if (recent_taken[i].key == other) second = recent_taken[i].engine_cycle - INIT_CYCLES;
          end
          if (first < 0 || second < 0)
            tb_error($sformatf("case line %0d: %s or %s not among the last operations taken", line, word[1], word[2]));
          else begin
            $display("%t case line %0d: %s taken in frame %0d slot %0d, %s in frame %0d slot %0d", $time, line,
                     word[1], first / 4, first % 4, word[2], second / 4, second % 4);
            if (first % 4 != 0 || second != first + 4)
              tb_error($sformatf("case line %0d: %s and %s not taken in the packet slots of consecutive frames", line,
                                 word[1], word[2]));
          end
        end

        "frames": begin
          void'($sscanf(word[1], "%d", number));
          wait_frames(number);
        end

        "decided": begin
          for (int waited = 0; waited < 256 && (op_queue.size() != 0 || op_presented || model_pending.size() != 0);
               waited++)
            wait_frames(1);
          if (op_queue.size() != 0 || op_presented || model_pending.size() != 0)
            tb_error($sformatf("case line %0d: operations not decided after 256 frames", line));
        end

        "config": begin
          void'($sscanf(word[1], "%h", address));
          void'($sscanf(word[2], "%h", value));
          config_write(address, value);
        end

        "config_port_race": if (case_key(word[4], key, line)) begin
          logic [7:0] up;
          longint     clears;
          void'($sscanf(word[1], "%h", address));
          void'($sscanf(word[2], "%h", value));
          void'($sscanf(word[3], "%h", up));
          code = word[5] == "" ? -1 : outcome_code(0, word[5]);
          if (code == -2) tb_error($sformatf("case line %0d: outcome %s", line, word[5]));
          clears = candidate_port_clears;
          host_write_seen = -1;
          host_write_watch = int'(address);
          fork
            config_write(address, value);
            begin
              // The levels are set in step with clk_engine, so the port event
              // issues in the slot 1 cycle three cycles after the write's issue.
              while (host_write_seen < 0) wait_cycles(1);
              // the decisions after the write's own take the new port
              if (address >= REG_WORKER_CFG && address < int'(REG_WORKER_CFG) + WORKERS)
                worker_port[address - int'(REG_WORKER_CFG)] = int'(value[6:4]);
              port_up_sys = up;
              while (abs_cycle < host_write_seen + 5) wait_cycles(1);
              push_request(key, code);
            end
          join
          for (int waited = 0; waited < 64 && (op_queue.size() != 0 || op_presented || model_pending.size() != 0);
               waited++)
            wait_frames(1);
          if (candidate_port_clears == clears)
            tb_error($sformatf("case line %0d: no candidate met the port clear on the edge before its decision", line));
        end

        "ports": begin
          logic [7:0] up;
          logic [7:0] overload;
          void'($sscanf(word[1], "%h", up));
          void'($sscanf(word[2], "%h", overload));
          set_ports(up, overload);
        end

        "pin_port": if (case_key(word[1], key, line)) begin
          logic [7:0] up;
          if (!pin_of.exists(key)) tb_error($sformatf("case line %0d: %s is not pinned", line, word[1]));
          else begin
            up = port_up_sys;
            up[worker_port[pin_of[key]]] = word[2] == "up";
            set_ports(up, port_overload_sys);
          end
        end

        "respond": begin
          for (int p = 0; p < PORTS; p++)
            if (word[1] == "on") release_port(p, 16);
            else hold_port[p] = 1'b1;
        end

        "quota": begin
          void'($sscanf(word[2], "%d", number));
          if (word[1] == "all") for (int p = 0; p < PORTS; p++) set_quota(p, number);
          else begin
            int port;
            void'($sscanf(word[1], "%d", port));
            set_quota(port, number);
          end
        end

        "sessions": if (case_key(word[1], key, line)) begin
          int sessions;
          void'($sscanf(word[2], "%d", number));
          read_sessions(key_port(key), sessions);
          if (sessions != number)
            tb_error($sformatf("case line %0d: SESSIONS[%0d] %0d, expected %0d", line, key_port(key), sessions,
                               number));
        end

        "double_error": if (case_key(word[1], key, line)) begin
          entry_t entry;
          int     place;
          if (!model_lookup(key, entry, place) || place > 1)
            tb_error($sformatf("case line %0d: %s is not in a way", line, word[1]));
          else inject(place, em_hash(model, place, key), 0, 1);
        end

        "table_write": begin
          logic [99:0]  entry = '0;
          byte unsigned status;
          void'($sscanf(word[1], "%h", address));
          if (word[2] != "") void'($sscanf(word[2], "%h", entry));
          table_write_locations.push_back(address[15:0]);
          host_table_write(int'(address), entry, 1'b0, status);
          if (status != 0) tb_error($sformatf("case line %0d: table write of %h: status %0d", line, address, status));
        end

        "count": if (case_key(word[1], key, line)) begin
          session_entry_t entry;
          int             pin_epoch;
          string          expected;
          void'($sscanf(word[2], "%d", number));
          if (word[3] == "" || $sscanf(word[3], "%d", pin_epoch) != 1) pin_epoch = -1;
          expected = $sformatf("count %0d", number);
          if (pin_epoch >= 0) expected = {expected, $sformatf(" pin epoch %0d", pin_epoch)};
          read_session_entry(key, entry);
          if (!entry.found)
            tb_error($sformatf("case line %0d: %s not in the table", line, word[1]));
          else if (entry.current + entry.older != number || (pin_epoch >= 0 && entry.pin_epoch != pin_epoch))
            tb_error($sformatf("case line %0d: %s reads pin epoch %0d counts %0d/%0d, expected %s", line, word[1],
                               entry.pin_epoch, entry.current, entry.older, expected));
        end

        "engine_reset": engine_reset(4, 1'b0);

        "pin_reset": begin
          for (int waited = 0; waited < 64 && (op_queue.size() != 0 || op_presented); waited++) wait_cycles(1);
          pin_reset(4);
        end

        "audit": audit_table($sformatf("%s line %0d", name, line));

        "": ;

        default: tb_error($sformatf("case line %0d: unknown command %s", line, command));
      endcase
    end
    $fclose(file);
    if (line == 0) tb_error($sformatf("case file %s is empty", path));
  endtask
