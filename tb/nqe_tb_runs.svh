  int script_tag = 0;
  bit background_on = 0;

  function cq_packet script_read(int address, int length, int kind = TYPE_MEM_READ);
    cq_packet p = make_read(kind, address, length, 16'h0200, 10'(script_tag));
    script_tag = (script_tag + 1) % 1024;
    return p;
  endfunction

  function cq_packet script_write(int kind, int address, int length, bit [31:0] dwords [$] = '{});
    bit [31:0] values [$] = dwords;
    cq_packet p;
    while (values.size() < length) values.push_back(rng.next());
    p = make_write(kind, address, length, values, 16'h0200, 10'(script_tag));
    script_tag = (script_tag + 1) % 1024;
    return p;
  endfunction

  // a read from the bench, waited for when too many are open
  function int script_open();
    int n = script_packets.size();
    foreach (open_requests[key])
      if (open_requests[key].drive < 0) n++;
    return n;
  endfunction

  task automatic issue_read(int address, int length, int open_limit = 6);
    while (script_open() >= open_limit) @(tick);
    send_packet(script_read(address, length));
  endtask

  task automatic wait_idle_reads(int limit = 20000);
    longint start = cycle;
    while (script_open() != 0 && cycle - start < limit) @(tick);
    if (script_open() != 0) report_error("reads from the bench still open after waiting");
  endtask

  task automatic axil_background();
    int k = 0;
    while (background_on) begin
      bit [31:0] value;
      int q = k % 16;
      case (k % 8)
        0: axil_read('h000, value);
        1: begin
          axil_read('h004, value);
          if (value[20:16] > model.tracker_depth)
            report_error($sformatf("STATUS shows %0d free tracker entries of %0d", value[20:16], model.tracker_depth));
        end
        2: axil_read('h108 + 16 * q, value);
        3: axil_read('h10C + 16 * q, value);
        4: axil_write('h104 + 16 * q, doorbell_address(q)[63:32]);
        5: axil_read('h100 + 16 * q, value);
        6: axil_write('h000, 32'hFFFF_FFFF);
        default: axil_read('h018, value);
      endcase
      k++;
    end
  endtask

  task automatic stop_background();
    background_on = 0;
    while (axil_queue.size() != 0 || axil_write_op != null || axil_read_op != null) @(tick);
  endtask

  task automatic wait_descriptors_out();
    while (iop.scripted.size() != 0 || desc_current != null) @(tick);
  endtask

  // sustained throughput and the activity for power
  task automatic run_workload();
    longint beats_start;
    longint descriptors_start;
    longint idle_start;
    longint wait_start;
    longint cc_idle_start;
    longint cc_work_start;
    longint window = 4000;
    int cpl_figure;
    int sqe_figure;
    watchdog_cycles = 14000;
    start_run(0, 16'hFFFF);
    background_on = 1;
    fork
      axil_background();
    join_none
    iop.list_percent = 50;
    iop.max_list_beats = 2;
    iop.automatic_mode = 1;
    for (int q = 0; q < 16; q++) begin
      drive[q].max_fetch_entries = 4;
      drive[q].completion_delay = 24;
    end
    filler_kind = 0;
    filler_target = 40;
    filler_on = 1;
    wait_cycles(1000);

    beats_start = cc_beats;
    descriptors_start = descriptors_started;
    idle_start = desc_idle_cycles;
    wait_start = desc_wait_cycles;
    cc_idle_start = cc_idle_cycles;
    cc_work_start = cc_idle_with_work;
    wait_cycles(int'(window));
    $display("workload: in the window the IOP had no descriptor to offer in %0d cycles, and one waited for desc_ready in %0d",
             desc_idle_cycles - idle_start, desc_wait_cycles - wait_start);
    $display("workload: window from cycle %0d to %0d", cycle - window, cycle);
    $display("workload: pcie_cc idle in %0d cycles of the window, %0d of them with a read open for more than 12 cycles",
             cc_idle_cycles - cc_idle_start, cc_idle_with_work - cc_work_start);
    cpl_figure = int'((cc_beats - beats_start) * 1000 / window);
    sqe_figure = int'((descriptors_started - descriptors_start) * 1000 / window);

    iop.automatic_mode = 0;
    filler_on = 0;
    stop_background();
    settle();
    for (int q = 0; q < 16; q++)
      if (iop.credits(q) != 31)
        report_error($sformatf("workload: queue %0d has %0d commands that never completed", q, 31 - iop.credits(q)));
    check_quiet_registers("workload");
    $display("FIGURE cpl_beats_per_kcycle %0d", cpl_figure);
    $display("FIGURE sqe_per_kcycle %0d", sqe_figure);
    if (cpl_figure < 1000)
      report_error($sformatf("workload: %0d completion beats per 1000 cycles, below one per cycle", cpl_figure));
    if (sqe_figure < 250)
      report_error($sformatf("workload: %0d SQEs per 1000 cycles, below one per four cycles", sqe_figure));
    finish_run();
  endtask

  // first completion beat of uncontended reads
  task automatic run_latency();
    int lengths [$] = '{48, 64, 96, 100, 128, 200, 256, 511, 512, 1000, 1024};
    int ur_addresses [9] = '{'h3000, 'h3123, 'h37FC, 'h3800, 'h3A01, 'h3FFF, 'h1FF8, 'h2FF0, 'h3FFE};
    int ur_lengths [4] = '{1, 4, 16, 64};
    watchdog_cycles = 20000;
    start_run(1, 16'h000F);
    for (int n = 33; n >= 1; n--) lengths.push_front(n);
    latency_check = 1;
    foreach (lengths[i]) begin
      int length = lengths[i];
      for (int variant = 0; variant < 2; variant++) begin
        int offset = variant == 0 ? 0 : (length * 5 + 3) % 32;
        int sq = ((length * 37) % 16) * 512 + offset;
        int prp = 'h2000 + ((length * 13) % 128) * 32 + offset;
        int addresses [2];
        if (sq + length > 'h2000) sq = 'h2000 - length;
        if (prp + length > 'h3000) prp = 'h3000 - length;
        addresses = '{sq, prp};
        foreach (addresses[k]) begin
          cq_packet p = script_read(addresses[k], length);
          send_packet(p);
          wait_packet_done(p);
          wait_cycles(12);
        end
      end
    end
    foreach (ur_addresses[k]) begin
      foreach (ur_lengths[j]) begin
        cq_packet p = script_read(ur_addresses[k], ur_lengths[j]);
        send_packet(p);
        wait_packet_done(p);
        wait_cycles(12);
      end
    end
    latency_check = 0;
    $display("FIGURE read_latency_cycles %0d", latency_worst);
    if (latency_count == 0) report_error("latency: nothing measured");
    settle();
    check_quiet_registers("latency");
    finish_run();
  endtask

  // one-chunk reads of a busy entry at a dword address, sent until pcie_cq_tready stays low
  task automatic fill_tracker(int address, ref cq_packet fill [$], output int taken);
    fill.delete();
    taken = 0;
    for (int i = 0; i < 32; i++) begin
      cq_packet p = script_read(address + 4 * (i % 4), 4);
      longint start = cycle;
      p.strict = 1;
      fill.push_back(p);
      send_packet(p);
      while (p.sent == 0 && cycle - start < 40) @(tick);
      if (p.sent == 0) break;
      taken++;
    end
  endtask

  // half the tracker held on a busy entry
  task automatic run_hazard();
    int depth;
    int held_count;
    int free_entries;
    int held_entries;
    longint beats_start;
    longint window = 4000;
    longint start;
    int figure;
    int taken;
    bit [31:0] value;
    descriptor d;
    cq_packet fill [$];
    cq_packet held [$];
    int shapes [$][2];
    watchdog_cycles = 24000;
    start_run(2, 16'hFFFF);

    // commands to read back in queues 1 to 15
    for (int q = 1; q < 16; q++)
      for (int n = 0; n < 8; n++) begin
        descriptor c = make_descriptor(rng, q, rng.chance(50), rng.range(1, 4), 8'(n));
        iop.taken(c);
        iop.scripted.push_back(c);
      end
    wait_descriptors_out();
    settle();

    // tracker size from the ports: one-chunk reads of a busy entry fill it, and one more waits in the
    // request register with pcie_cq_tready low
    d = make_descriptor(rng, 0, 1, 2, 8'h54);
    d.hold_after = 0;
    desc_hold = 1;
    iop.taken(d);
    iop.scripted.push_back(d);
    while (d.sent == 0) @(tick);
    wait_cycles(4);
    fill_tracker(0, fill, taken);
    axil_read('h004, value);
    depth = taken - 1;
    $display("hazard: the tracker took %0d held reads and one waits in the request register; STATUS read %0d free after reset, %0d now",
             depth, model.tracker_depth, value[20:16]);
    if (depth < 14 || depth > 24)
      report_error($sformatf("hazard: the tracker holds %0d reads, outside the 14 to 24 entries of the specification", depth));
    if (model.tracker_depth != depth)
      report_error($sformatf("hazard: STATUS showed %0d free tracker entries after reset, but the tracker holds %0d reads",
                             model.tracker_depth, depth));
    if (value[20:16] != 0)
      report_error($sformatf("hazard: STATUS shows %0d free tracker entries with the tracker full", value[20:16]));
    model.tracker_depth = depth;
    desc_hold = 0;
    foreach (fill[i]) wait_packet_done(fill[i]);
    wait_descriptors_out();
    settle();

    // beat 0 only: the builder keeps queue 0 entry 1 busy
    d = make_descriptor(rng, 0, 1, 2, 8'h55);
    d.hold_after = 0;
    desc_hold = 1;
    iop.taken(d);
    iop.scripted.push_back(d);
    while (d.sent == 0) @(tick);
    wait_cycles(4);

    // 256-byte, 512-byte and 2 KiB reads among them, each holding one entry
    held_count = depth / 2;
    shapes = '{'{0, 64}, '{0, 128}, '{0, 512}, '{0, 16}, '{2, 4}, '{15, 1}, '{0, 32}, '{8, 512},
               '{1, 31}, '{4, 100}, '{3, 256}, '{0, 8}};
    for (int i = 0; i < held_count; i++) begin
      cq_packet p = script_read(16 + shapes[i % shapes.size()][0], shapes[i % shapes.size()][1]);
      p.strict = 1;
      held.push_back(p);
      send_packet(p);
    end
    foreach (held[i]) wait_packet_sent(held[i]);
    wait_cycles(40);
    axil_read('h004, value);
    free_entries = value[20:16];
    held_entries = depth - free_entries;
    if (held_entries != held_count)
      report_error($sformatf("hazard: with %0d held requests STATUS shows %0d of %0d tracker entries taken", held_count,
                             held_entries, depth));

    // live traffic on queues 1 to 15: mixed lengths, then one-beat reads only
    filler_queues = 16'hFFFE;
    filler_entries = 8;
    filler_target = 40;
    figure = 1000;
    for (int kind = 1; kind <= 2; kind++) begin
      int rate;
      filler_kind = kind;
      filler_on = 1;
      wait_cycles(300);
      beats_start = cc_beats;
      wait_cycles(int'(window));
      rate = int'((cc_beats - beats_start) * 1000 / window);
      $display("hazard: %0d completion beats per 1000 cycles with %0s reads live", rate, kind == 1 ? "mixed" : "one-beat");
      if (rate < figure) figure = rate;
    end
    foreach (held[i])
      if (held[i].first_beat_time >= 0)
        report_error($sformatf("hazard: held read at dword %0h completed while its entry was busy", held[i].address));
    filler_on = 0;
    $display("FIGURE held_cpl_beats_per_kcycle %0d", figure);
    if (figure < 1000)
      report_error($sformatf("hazard: %0d completion beats per 1000 cycles with %0d entries held", figure, held_count));

    // the held requests still take exactly their entries: the free ones fill with reads of the busy entry
    start = cycle;
    while (script_open() != held.size() || beats_owed != 0) begin
      if (cycle - start > 2000) break;
      @(tick);
    end
    fill_tracker(16, fill, taken);
    held_entries = depth - (taken - 1);
    $display("FIGURE held_entries %0d", held_entries);
    if (held_entries != held_count)
      report_error($sformatf("hazard: %0d held requests took %0d of %0d tracker entries, seen at pcie_cq", held_count,
                             held_entries, depth));
    axil_read('h004, value);
    if (value[20:16] != 0)
      report_error($sformatf("hazard: STATUS shows %0d free tracker entries with the tracker full", value[20:16]));

    desc_hold = 0;
    foreach (held[i]) wait_packet_done(held[i]);
    foreach (fill[i]) wait_packet_done(fill[i]);
    settle();

    // both halves of a block under four descriptors in a row
    // Queues 1 and 2 take them in turn from tails of equal parity, so that each half of a block is busy
    // once under a descriptor that follows an even number of others and once under one that follows an
    // odd number. A read of the other half goes first, then reads of the busy half fill every tracker
    // entry.
    if (model.sq_tail[1] % 2 != model.sq_tail[2] % 2) begin
      d = make_descriptor(rng, 2, 0, 0, iop.tag_next[2]);
      iop.taken(d);
      iop.scripted.push_back(d);
      wait_descriptors_out();
      wait_cycles(8);
    end
    for (int n = 0; n < 4; n++) begin
      int q = n % 2 + 1;
      int entry = model.sq_tail[q];
      cq_packet other = script_read(q * 512 + (entry ^ 1) * 16, 16);
      d = make_descriptor(rng, q, 1, 1, iop.tag_next[q]);
      d.hold_after = 0;
      desc_hold = 1;
      iop.taken(d);
      iop.scripted.push_back(d);
      while (d.sent == 0) @(tick);
      wait_cycles(4);
      send_packet(other);
      wait_packet_done(other, 100);
      if (other.first_beat_time < 0)
        report_error($sformatf("hazard: read of queue %0d entry %0d waited while only entry %0d was busy", q,
                               entry ^ 1, entry));
      fill_tracker(q * 512 + entry * 16, fill, taken);
      if (taken - 1 != depth)
        report_error($sformatf("hazard: %0d reads of busy queue %0d entry %0d taken, expected %0d and one waiting",
                               taken, q, entry, depth));
      wait_cycles(40);
      foreach (fill[i])
        if (fill[i].first_beat_time >= 0)
          report_error($sformatf("hazard: read %0d of queue %0d entry %0d completed while its descriptor was held after beat 0",
                                 i, q, entry));
      desc_hold = 0;
      foreach (fill[i]) wait_packet_done(fill[i]);
      wait_descriptors_out();
      wait_cycles(8);
    end

    settle();
    check_quiet_registers("hazard");
    finish_run();
  endtask

  // reads of every length, alignment and region, under back-pressure
  task automatic run_reads();
    watchdog_cycles = 40000;
    start_run(0, 16'h00FF);
    cc_ready_percent = 60;
    rq_ready_percent = 70;
    cqe_ready_percent = 70;
    iop.list_percent = 70;
    iop.max_list_beats = 4;
    iop.automatic_mode = 1;
    wait_cycles(1200);
    iop.automatic_mode = 0;
    settle();

    for (int length = 1; length <= 128; length++) begin
      int offset = (length * 7) % 32;
      int base = length % 2 ? ((length * 11) % 8) * 512 + offset : 'h2000 + ((length * 29) % 128) * 32 + offset;
      int limit = base < 'h2000 ? 'h2000 : 'h3000;
      if (base + length > limit) base = limit - length;
      issue_read(base, length);
    end
    for (int length = 129; length <= 1024; length += 61) begin
      int offset = (length * 3) % 32;
      issue_read(((length * 5) % 4) * 512 + offset, length);
      issue_read('h2000 + ((length * 7) % 64) * 32 + offset, length);
    end
    for (int k = 0; k < 3; k++) begin
      issue_read(k * 13, 1024);
      issue_read('h2C00 - k * 13, 1024);
    end
    issue_read('h1C00, 1024);
    issue_read('h2000 - 1024, 1024);
    issue_read('h3000 - 1024, 1024);
    for (int a = 0; a < 32; a++) issue_read('h0100 + a, 40, 12);
    for (int a = 0; a < 32; a++) issue_read('h2100 + a, 33, 12);
    wait_idle_reads();

    // traffic with reads mixed in, all outputs back-pressured
    iop.automatic_mode = 1;
    filler_kind = 1;
    filler_queues = 16'h00FF;
    filler_entries = 32;
    filler_target = 24;
    filler_on = 1;
    cq_gap_percent = 20;
    desc_gap_percent = 20;
    wait_cycles(2500);
    iop.automatic_mode = 0;
    filler_on = 0;
    settle();
    check_quiet_registers("reads");
    finish_run();
  endtask

  function descriptor raw_descriptor(int queue, bit list, int beat_count, int last_at);
    descriptor d = new();
    bit [255:0] beat0 = rng.word();
    beat0[19:16] = queue;
    beat0[20] = list;
    beat0[31:24] = iop.tag_next[queue];
    d.queue = queue;
    d.list = list;
    d.iop_tag = beat0[31:24];
    d.scripted = 1;
    d.beats.push_back(beat0);
    for (int k = 1; k < beat_count; k++) d.beats.push_back(rng.word());
    foreach (d.beats[i]) d.last.push_back(i == last_at);
    return d;
  endfunction

  // registers of every access kind, unmapped words and ignored address bits
  function int overlap_address();
    int unmapped [6] = '{'h018, 'h01C, 'h034, 'h0FC, 'h200, 'hFFFC};
    int address;
    case (rng.range(0, 11))
      0: address = 'h000;
      1: address = 'h004;
      2: address = 'h008;
      3: address = 'h00C;
      4, 5: address = 'h010 + 4 * rng.range(0, 1);
      6: address = 'h020 + 4 * rng.range(0, 4);
      7: address = unmapped[rng.range(0, 5)];
      8, 9: address = 'h100 + 16 * rng.range(2, 3) + 4 * rng.range(0, 1);
      default: address = 'h100 + 16 * rng.range(0, 15) + 4 * rng.range(0, 3);
    endcase
    if (rng.chance(20)) address += rng.range(1, 3);
    return address;
  endfunction

  function bit [31:0] overlap_start_value(int key);
    bit read_only;
    if (!model.register_mapped(key, read_only)) return 0;
    if (key == 'h004) return model.status_value();
    return model.register_value(key);
  endfunction

  // the register's value after a write, from the register table: bits not listed read 0, counters clear
  function bit [31:0] overlap_written_value(int key, bit [31:0] value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged = model.apply_strobe(value, data, strobe);
    case (key)
      'h008: return merged & 32'h0000_FFFF;
      'h00C: return merged & 32'h0000_FFFC;
      'h010: return merged & 32'hFFFF_0000;
      'h014: return merged;
      'h020, 'h024, 'h028, 'h02C, 'h030: return 0;
      default: ;
    endcase
    if (key >= 'h100 && key < 'h200 && !key[3]) return key[2] ? merged : merged & 32'hFFFF_FFFC;
    return value;
  endfunction

  function register_history overlap_register(int address);
    int key = address & 'hFFFC;
    bit [31:0] value;
    register_history history;
    if (overlap_registers.exists(key)) return overlap_registers[key];
    value = overlap_start_value(key);
    history = new(value);
    overlap_registers[key] = history;
    return history;
  endfunction

  function int overlap_hold();
    case (rng.range(0, 9))
      0, 1: return -1;
      2, 3, 4: return 0;
      default: return rng.range(1, 8);
    endcase
  endfunction

  // Groups of up to three writes and three reads, often to one register. A group either follows the
  // channels at once or waits until the port is idle; a pair that waits presents the write address,
  // write data and read address in one cycle. Gaps of zero give back-to-back transfers, and the
  // write data runs up to three cycles ahead of or behind its address.
  task automatic run_axil_overlap(int groups);
    longint start;
    int write_count;
    bit [31:0] saved [int];
    bit read_only;
    string names [OVERLAP_CASES] = '{"reads taken with a write open", "writes taken with a read open",
                                     "writes with data ahead of address", "writes with address ahead of data",
                                     "transfers presented back to back", "cycles a response was held",
                                     "reads with a write to the same register open", "reads behind a waiting write"};
    overlap_writes.delete();
    overlap_reads.delete();
    overlap_registers.delete();
    foreach (overlap_cases[k]) overlap_cases[k] = 0;
    for (int g = 0; g < groups; g++) begin
      bit pair = rng.chance(25);
      bit wait_idle = pair || rng.chance(15);
      int writes = pair ? 1 : rng.range(0, 3);
      int reads = pair ? 1 : rng.range(0, 3);
      int shared = overlap_address();
      for (int k = 0; k < writes; k++) begin
        int address = pair || rng.chance(50) ? shared : overlap_address();
        int key = address & 'hFFFC;
        register_history history = overlap_register(address);
        bit [31:0] data = rng.next();
        bit [3:0] strobe = rng.next();
        axil_op op;
        if (key == 'h008) data[15:0] = model.queue_enable;
        if (key >= 'h020 && key <= 'h030 && strobe == 0) strobe = 4'b0100;
        op = new(1, address, data, strobe);
        op.group = g;
        op.position = overlap_writes.size();
        op.address_gap = pair ? 0 : rng.chance(60) ? 0 : rng.range(1, 3);
        op.data_gap = op.address_gap;
        if (!pair && rng.chance(70)) begin
          if (rng.chance(50)) op.address_gap += rng.range(1, 3);
          else op.data_gap += rng.range(1, 3);
        end
        op.response_hold = overlap_hold();
        history.writes.push_back(op);
        history.values.push_back(overlap_written_value(key, history.values[history.values.size() - 1], data, strobe));
        overlap_writes.push_back(op);
      end
      for (int k = 0; k < reads; k++) begin
        int address = pair || rng.chance(50) ? shared : overlap_address();
        axil_op op = new(0, address, 0, 0);
        void'(overlap_register(address));
        op.group = g;
        op.position = overlap_reads.size();
        op.address_gap = pair ? 0 : rng.chance(60) ? 0 : rng.range(1, 3);
        op.response_hold = overlap_hold();
        overlap_reads.push_back(op);
      end
      foreach (overlap_writes[k])
        if (overlap_writes[k].group == g) overlap_writes[k].wait_idle = wait_idle;
      foreach (overlap_reads[k])
        if (overlap_reads[k].group == g) overlap_reads[k].wait_idle = wait_idle;
    end

    // configuration to put back afterwards
    foreach (overlap_registers[key])
      if (model.write_response(key) == 2'b00 && !(key >= 'h020 && key <= 'h030)) saved[key] = model.register_value(key);

    overlap_aw = 0;
    overlap_w = 0;
    overlap_b = 0;
    overlap_ar = 0;
    overlap_r = 0;
    overlap_on = 1;
    start = cycle;
    while ((overlap_b < overlap_writes.size() || overlap_r < overlap_reads.size()) &&
           cycle - start < 40 * (overlap_writes.size() + overlap_reads.size()) + 200)
      @(tick);
    if (overlap_b < overlap_writes.size() || overlap_r < overlap_reads.size())
      report_error($sformatf("axil overlap: %0d of %0d writes and %0d of %0d reads answered in %0d cycles", overlap_b,
                             overlap_writes.size(), overlap_r, overlap_reads.size(), cycle - start));
    wait_cycles(2);
    overlap_on = 0;
    wait_cycles(4);

    // every register as the last write left it, read alone
    foreach (overlap_registers[key]) begin
      register_history history = overlap_registers[key];
      bit [31:0] value;
      bit [31:0] expected = history.values[history.values.size() - 1];
      axil_read(key, value, 0);
      overlap_checks++;
      if (value != expected)
        report_error($sformatf("axil overlap: register %03h reads %08h after the overlapped writes, expected %08h", key,
                               value, expected));
      if (model.register_mapped(key, read_only) && key != 'h004 && model.register_value(key) != expected)
        report_error($sformatf("axil overlap: the model holds %08h for register %03h, the register table gives %08h",
                               model.register_value(key), key, expected));
    end
    $display("axil overlap: %0d writes and %0d reads in %0d groups, %0d checks", overlap_writes.size(),
             overlap_reads.size(), groups, overlap_checks);
    foreach (overlap_cases[k]) begin
      $display("axil overlap: %0d %s", overlap_cases[k], names[k]);
      if (overlap_cases[k] == 0) report_error($sformatf("axil overlap: no %s", names[k]));
    end
    $display("FIGURE axil_overlap_checks %0d", overlap_checks);

    foreach (saved[key])
      if (model.register_value(key) != saved[key]) axil_write(key, saved[key]);
  endtask

  // errors, framing and register responses
  task automatic run_errors();
    bit [31:0] value;
    axil_op write_op;
    axil_op read_op;
    int read_kinds [4] = '{TYPE_IO_READ, TYPE_READ_LOCK, TYPE_CFG_READ0, TYPE_CFG_READ1};
    int write_kinds [3] = '{TYPE_IO_WRITE, TYPE_CFG_WRITE0, TYPE_CFG_WRITE1};
    int ur_addresses [8] = '{'h3000, 'h3456, 'h3800, 'h3FFF, 'h1FFF, 'h2FFC, 'h37F0, 'h3FF0};
    int unmapped [7] = '{'h018, 'h01C, 'h034, 'h0FC, 'h200, 'h7FC, 'hFFFC};
    watchdog_cycles = 20000;
    start_run(1, 16'h003F);
    iop.allowed[4] = 0;
    iop.allowed[5] = 0;
    cc_ready_percent = 80;
    iop.list_percent = 50;
    iop.automatic_mode = 1;
    wait_cycles(300);

    // non-posted requests other than memory reads
    foreach (read_kinds[k]) begin
      send_packet(script_read('h0040, 1, read_kinds[k]));
      send_packet(script_read('h3010, 2, read_kinds[k]));
    end
    foreach (write_kinds[k]) send_packet(script_write(write_kinds[k], 'h0013, 1));
    send_packet(script_write(TYPE_FETCH_ADD, 'h3004, 1));
    send_packet(script_write(TYPE_FETCH_ADD, 'h0022, 2));
    send_packet(script_write(TYPE_SWAP, 'h3802, 2));
    send_packet(script_write(TYPE_SWAP, 'h2007, 2));
    send_packet(script_write(TYPE_CAS, 'h3006, 4));
    send_packet(script_write(TYPE_CAS, 'h0106, 8));

    // memory reads outside SQ and PRP, or across regions
    foreach (ur_addresses[k]) begin
      send_packet(script_read(ur_addresses[k], 2));
      send_packet(script_read(ur_addresses[k], 40));
    end
    send_packet(script_read('h1000, 1024));

    // posted writes outside the CQ region, and messages
    send_packet(script_write(TYPE_MEM_WRITE, 'h0010, 1));
    send_packet(script_write(TYPE_MEM_WRITE, 'h2005, 8));
    send_packet(script_write(TYPE_MEM_WRITE, 'h3800, 4));
    send_packet(script_read('h0000, 1, TYPE_MESSAGE));
    send_packet(script_write(TYPE_MESSAGE_DATA, 'h0002, 2));
    send_packet(script_write(15, 'h3003, 3));

    // malformed CQE writes to idle queue 5, phase tags clear, and one to a disabled queue
    begin
      bit [31:0] zeros [$];
      cq_packet p;
      for (int i = 0; i < 8; i++) zeros.push_back(0);
      send_packet(script_write(TYPE_MEM_WRITE, 'h3282, 4, zeros));
      send_packet(script_write(TYPE_MEM_WRITE, 'h3284, 6, zeros));
      send_packet(script_write(TYPE_MEM_WRITE, 'h37FC, 8));
      p = script_write(TYPE_MEM_WRITE, 'h3288, 4, zeros);
      p.keep[0][1] = 0;
      send_packet(p);
      p = script_write(TYPE_MEM_WRITE, 'h3294, 8, zeros);
      p.keep[1][0] = 0;
      send_packet(p);
    end
    // bad second beat: the first beat's two CQEs on idle queue 4 stay written
    begin
      bit [31:0] dwords [$];
      cq_packet p;
      for (int i = 0; i < 12; i++) dwords.push_back(i % 4 == 3 ? 32'h0001_0000 : (i % 4 == 2 ? 32'h0004_0000 : rng.next()));
      p = script_write(TYPE_MEM_WRITE, 'h3000 + 4 * 128, 12, dwords);
      p.keep[1][2] = 0;
      send_packet(p);
    end
    send_packet(script_write(TYPE_MEM_WRITE, 'h3000 + 12 * 128, 4));
    send_packet(script_write(TYPE_MEM_WRITE, 'h3000 + 12 * 128 + 4, 8));

    // a beat outside any request
    begin
      cq_packet p = script_write(TYPE_MEM_WRITE, 'h3100, 4);
      p.kind = -1;
      send_packet(p);
    end
    send_packet(script_read('h0005, 3));
    wait_idle_reads();
    wait_cycles(50);
    begin
      int final_head;
      int released;
      int waiting = model.pending_forwards(4, final_head, released);
      if (waiting != 0 || model.cq_head[4] != 2)
        report_error($sformatf("errors: queue 4 forwarded %0d of the 2 CQEs in the whole first beat of a write with a bad second beat",
                               model.cq_head[4]));
    end

    // descriptor framing
    iop.automatic_mode = 0;
    wait_descriptors_out();
    settle();
    begin
      descriptor d;
      d = raw_descriptor(0, 0, 1, 0);
      iop.scripted.push_back(d);
      d = raw_descriptor(1, 0, 4, 3);
      iop.taken(d);
      iop.scripted.push_back(d);
      d = raw_descriptor(2, 1, 2, 1);
      iop.taken(d);
      iop.scripted.push_back(d);
      d = raw_descriptor(3, 1, 8, 7);
      iop.taken(d);
      iop.scripted.push_back(d);
      d = raw_descriptor(9, 1, 3, 2);
      iop.scripted.push_back(d);
      d = raw_descriptor(9, 0, 1, 0);
      iop.scripted.push_back(d);
      d = raw_descriptor(0, 1, 6, 5);
      iop.taken(d);
      iop.scripted.push_back(d);
      for (int q = 0; q < 4; q++) drive[q].full_slot_percent = 100;
    end
    wait_descriptors_out();
    settle();
    check_counters("errors");

    // register responses
    axil_write('h000, 32'h1);
    axil_write('h004, 32'h1);
    for (int q = 0; q < 16; q++) begin
      axil_write('h108 + 16 * q, 32'hFFFF_FFFF);
      axil_write('h10C + 16 * q, 32'hFFFF_FFFF);
    end
    for (int q = 0; q < 16; q++) begin
      axil_expect('h100 + 16 * q, model.register_value('h100 + 16 * q), "doorbell after writes to the read-only queue state");
      axil_expect('h104 + 16 * q, model.register_value('h104 + 16 * q), "doorbell after writes to the read-only queue state");
    end
    foreach (unmapped[k]) begin
      axil_read(unmapped[k], value);
      axil_write(unmapped[k], 32'hFFFF_FFFF);
    end
    axil_write('h014, 32'hA5A5_5A5A, 4'b0101);
    axil_expect('h014, model.register_value('h014), "strobe");
    axil_write('h010, 32'hFFFF_FFFF, 4'b0011);
    axil_write('h00C, 32'hFFFF_FFFF, 4'b0010);
    axil_expect('h00C, model.register_value('h00C), "strobe");
    axil_write('h00C, 32'h0000_0008);
    axil_expect('h002, ID_VALUE, "address bits [1:0] ignored");
    axil_write('h00F, 32'h0000_0010);
    axil_expect('h00C, 32'h0000_0010, "address bits [1:0] ignored");
    axil_write('h00D, 32'h0000_0008);
    axil_write('h008, 32'hFFFF_000F);
    axil_expect('h008, 32'h0000_000F, "QUEUE_ENABLE");

    // write and read waiting together: the write goes first
    write_op = new(1, 'h010, 32'h5678_0000, 4'hF);
    read_op = new(0, 'h010, 0, 0);
    read_op.start_time = -2;
    axil_queue.push_back(write_op);
    axil_queue.push_back(read_op);
    while (write_op.status == AXIL_WAITING || read_op.status == AXIL_WAITING) @(tick);
    if (read_op.response_time < write_op.response_time || read_op.read_data != 32'h5678_0000)
      report_error($sformatf("axil: read waiting with a write was served first (read %08h)", read_op.read_data));

    // address before data and data before address
    write_op = new(1, 'h014, 32'h0000_00AB, 4'hF);
    write_op.data_delay = 3;
    axil_run(write_op);
    write_op = new(1, 'h010, 32'h1234_0000, 4'hF);
    write_op.data_delay = -3;
    axil_run(write_op);
    axil_expect('h010, 32'h1234_0000, "data before address");
    axil_expect('h014, 32'h0000_00AB, "address before data");
    axil_ready_percent = 50;
    for (int k = 0; k < 8; k++) axil_expect('h100 + 16 * k, doorbell_address(k)[31:0], "doorbell");
    axil_ready_percent = 100;

    // reads and writes open together, back to back and under response back-pressure
    settle();
    run_axil_overlap(160);

    iop.automatic_mode = 1;
    wait_cycles(400);
    iop.automatic_mode = 0;
    settle();
    check_quiet_registers("errors");
    finish_run();
  endtask

  // queue states under back-pressure
  task automatic run_queues();
    longint taken_start;
    longint idle_start;
    longint wait_start;
    int rate;
    int rate_before;
    longint start;
    descriptor d;
    watchdog_cycles = 30000;
    start_run(2, 16'hFFFF);
    rq_ready_percent = 40;
    cqe_ready_percent = 50;
    cc_ready_percent = 90;
    iop.list_percent = 40;
    iop.max_list_beats = 3;
    iop.automatic_mode = 1;
    for (int q = 0; q < 16; q++) drive[q].completion_delay = 60;
    wait_cycles(3000);

    // queue 5 full, the others keep their rate
    rq_ready_percent = 100;
    cqe_ready_percent = 100;
    cc_ready_percent = 100;
    iop.max_list_beats = 2;
    wait_cycles(300);
    taken_start = descriptors_started;
    wait_cycles(1000);
    rate_before = int'(descriptors_started - taken_start);
    drive[5].paused = 1;
    start = cycle;
    while (!s_desc_full[5] && cycle - start < 3000) @(tick);
    if (!s_desc_full[5]) report_error("queues: desc_full[5] never rose with drive 5 paused");
    wait_cycles(100);
    taken_start = descriptors_started;
    idle_start = desc_idle_cycles;
    wait_start = desc_wait_cycles;
    wait_cycles(1000);
    rate = int'(descriptors_started - taken_start);
    $display("queues: %0d descriptors per 1000 cycles before, %0d with queue 5 full; the IOP had none to offer in %0d cycles",
             rate_before, rate, desc_idle_cycles - idle_start);
    // the other queues keep their rate, one descriptor of up to four beats every four cycles
    if (rate < rate_before - 2)
      report_error($sformatf("queues: %0d descriptors per 1000 cycles while queue 5 is full, %0d before", rate, rate_before));

    // descriptor for the full queue waits after beat 0 until drive 5 frees an entry
    iop.automatic_mode = 0;
    wait_descriptors_out();
    d = make_descriptor(rng, 5, 1, 2, iop.tag_next[5]);
    iop.scripted.push_back(d);
    wait_cycles(300);
    if (d.sent != 1) report_error($sformatf("queues: descriptor for full queue 5 sent %0d beats, expected beat 0 alone", d.sent));
    if (desc_ready !== 1'b0) report_error("queues: desc_ready high while beat 0 for a full queue waits");
    iop.taken(d);
    drive[5].paused = 0;
    start = cycle;
    while (d.sent <= 1 && cycle - start < 2000) @(tick);
    if (d.sent <= 1) report_error("queues: descriptor for queue 5 still stalled after drive 5 resumed");
    wait_descriptors_out();

    // queue 3 disabled and enabled in traffic
    iop.automatic_mode = 1;
    wait_cycles(300);
    iop.allowed[3] = 0;
    wait_cycles(100);
    drive[3].hold_completions = 1;
    wait_cycles(100);
    rq_ready_percent = 0;
    wait_cycles(40);
    enable_queues(16'hFFF7);
    rq_ready_percent = 100;
    begin
      descriptor late = raw_descriptor(3, 0, 2, 1);
      iop.automatic_mode = 0;
      wait_descriptors_out();
      iop.scripted.push_back(late);
      wait_descriptors_out();
      iop.automatic_mode = 1;
    end
    send_packet(script_write(TYPE_MEM_WRITE, 'h3000 + 3 * 128, 4));
    wait_cycles(500);
    drive[3].hold_completions = 0;
    enable_queues(16'hFFFF);
    wait_cycles(1500);

    // doorbell addresses and BAR base change
    axil_write('h00C, 32'h0000_0010);
    axil_write('h100 + 16 * 2, 32'h0077_7000);
    wait_cycles(200);
    axil_write('h014, 32'h0000_00CD);
    axil_write('h010, 32'h4321_0000);
    wait_cycles(800);

    // doorbells merge under back-pressure
    rq_ready_percent = 10;
    wait_cycles(800);
    rq_ready_percent = 100;
    iop.automatic_mode = 0;
    settle();
    check_quiet_registers("queues");
    finish_run();
  endtask

  function int owned_slot(int q);
    for (int s = 0; s < 128; s++)
      if (model.slot_owner[s] == q) return s;
    return -1;
  endfunction

  // PRP slot ownership with the pool exhausted
  task automatic run_slots();
    longint start;
    int slot;
    descriptor d;
    watchdog_cycles = 20000;
    start_run(0, 16'hFFFF);
    for (int q = 0; q < 16; q++) begin
      drive[q].hold_completions = 1;
      iop.allowed[q] = q < 5;
    end
    iop.list_percent = 100;
    iop.max_list_beats = 1;
    iop.automatic_mode = 1;
    start = cycle;
    while (!s_desc_prp_empty && cycle - start < 3000) @(tick);
    iop.automatic_mode = 0;
    wait_descriptors_out();
    settle();
    if (model.slots_free() != 0 || !s_desc_prp_empty)
      report_error($sformatf("slots: pool not exhausted (%0d free, desc_prp_empty %0d)", model.slots_free(), s_desc_prp_empty));

    // stray CQE naming a slot of queue 0
    slot = owned_slot(0);
    send_packet(drive[3].custom_cqe({1'b1, 7'(slot), 8'hEE}));
    wait_cycles(100);

    // command without a list completes first
    d = make_descriptor(rng, 1, 0, 0, iop.tag_next[1]);
    iop.taken(d);
    iop.scripted.push_back(d);
    wait_descriptors_out();
    settle();
    if (drive[1].find_fetched(0) < 0) report_error("slots: drive 1 never fetched its command without a list");
    else send_packet(drive[1].complete_fetched(drive[1].find_fetched(0)));
    slot = owned_slot(1);
    send_packet(drive[1].custom_cqe({1'b0, 7'(slot), 8'hED}));
    wait_cycles(100);
    if (!s_desc_prp_empty) report_error("slots: a CQE without a list freed a slot");

    // list descriptor waits for the slot that queue 2 frees
    d = make_descriptor(rng, 6, 1, 1, iop.tag_next[6]);
    iop.taken(d);
    iop.scripted.push_back(d);
    wait_cycles(300);
    $display("slots: model free %0d settled %0d unbound %0d, desc_prp_empty %0d", model.slots_free(), model.slots_free_settled(),
             model.unbound.size(), s_desc_prp_empty);
    if (d.sent != 1) report_error($sformatf("slots: list descriptor sent %0d beats with no free slot, expected beat 0 alone", d.sent));
    if (drive[2].find_fetched(1) < 0) report_error("slots: drive 2 holds no command with a list");
    else send_packet(drive[2].complete_fetched(drive[2].find_fetched(1)));
    start = cycle;
    while (d.sent <= 1 && cycle - start < 1000) @(tick);
    if (d.sent <= 1) report_error("slots: list descriptor still stalled after a slot was freed");
    wait_descriptors_out();
    settle();

    // list descriptor for queue 4 waits for a slot, then disabling queue 4 drops it and gives its slots back
    if (!s_desc_prp_empty) report_error("slots: pool not empty again after queue 6 took the freed slot");
    d = make_descriptor(rng, 4, 1, 2, iop.tag_next[4]);
    iop.scripted.push_back(d);
    wait_cycles(100);
    if (d.sent != 1) report_error($sformatf("slots: queue 4 list descriptor sent %0d beats with no free slot", d.sent));
    enable_queues(16'hFFEF);
    start = cycle;
    while (d.sent < d.beats.size() && cycle - start < 200) @(tick);
    if (d.sent < d.beats.size()) report_error("slots: waiting descriptor for disabled queue 4 was not taken and dropped");
    wait_cycles(60);
    if (s_desc_prp_empty) report_error("slots: disabling queue 4 freed no slot");
    iop.allowed[4] = 0;
    for (int q = 0; q < 16; q++) drive[q].hold_completions = 0;
    iop.list_percent = 50;
    iop.automatic_mode = 1;
    wait_cycles(1200);
    iop.automatic_mode = 0;
    settle();
    enable_queues(16'hFFFF);
    check_quiet_registers("slots");
    finish_run();
  endtask

  task automatic restart_traffic();
    configure(16'hFFFF);
    iop.list_percent = 50;
    iop.automatic_mode = 1;
    filler_kind = 1;
    filler_queues = 16'hFFFF;
    filler_entries = 32;
    filler_target = 16;
    filler_on = 1;
  endtask

  // core reset alone and with cfg reset, each in mid-traffic
  task automatic run_core_reset();
    cq_packet cut;
    cq_packet after;
    axil_op write_op;
    axil_op first_access;
    descriptor d;
    bit [31:0] value;
    watchdog_cycles = 20000;
    start_run(1, 16'hFFFF);
    cc_ready_percent = 85;
    rq_ready_percent = 85;
    cqe_ready_percent = 85;
    restart_traffic();
    wait_cycles(1500);

    // minimum length, a CQE write cut after its first beat, an AXI4-Lite write open
    cut = script_write(TYPE_MEM_WRITE, 'h3000 + 2 * 128 + 4, 20);
    cut.hold_after = 0;
    cq_hold = 1;
    send_packet(cut);
    while (cut.sent == 0) @(tick);
    write_op = new(1, 'h014, 32'h0000_0077, 4'hF);
    axil_queue.push_back(write_op);
    while (!(write_op.address_done && write_op.data_done) && write_op.status == AXIL_WAITING) @(tick);
    core_rst_n = 0;
    wait_cycles(1);
    cq_hold = 0;
    wait_cycles(3);
    after = script_read('h0044, 6);
    send_packet(after);
    d = raw_descriptor(15, 0, 2, 1);
    iop.scripted.push_back(d);
    first_access = new(1, 'h008, 32'h0000_0001, 4'hF);
    axil_queue.push_back(first_access);
    core_rst_n = 1;
    while (write_op.status == AXIL_WAITING) @(tick);
    if (write_op.status == AXIL_DONE && write_op.response != 2'b10 && write_op.present_time > core_reset_act_time)
      report_error("core reset: the write open across it did not end with SLVERR");
    axil_read('h004, value);
    if (!value[0]) report_error($sformatf("core reset: STATUS %08h shows no CQ clearing during the sweep", value));
    while (first_access.status == AXIL_WAITING) @(tick);
    axil_expect('h014, 0, "core reset clears BAR_BASE_HI");
    axil_expect('h10C + 16 * 15, 0, "CQ_STATE of a queue not enabled since the core reset");
    wait_packet_done(after);
    wait_descriptors_out();
    settle();
    check_counters("core reset");
    axil_expect('h008, 32'h1, "first access after core reset");

    // core reset after one half of a write, then a whole write
    for (int half = 0; half < 2; half++) begin
      axil_op op = new(1, 'h014, 32'h0000_0050 + half, 4'hF);
      op.data_delay = half == 0 ? 40 : -40;
      axil_queue.push_back(op);
      while (!(op.address_done || op.data_done)) @(tick);
      core_reset_pulse();
      while (op.status == AXIL_WAITING) @(tick);
      if (op.response != 2'b10)
        report_error($sformatf("core reset: a write with only its %s taken answered %0d, expected SLVERR",
                               half == 0 ? "address" : "data", op.response));
      wait_sweep();
      axil_expect('h014, 0, "core reset: half a write reaches no register");
      axil_write('h014, 32'h0000_00A0 + half);
      axil_expect('h014, 32'h0000_00A0 + half, "core reset: the whole write after half a write");
      axil_expect('h008, 0, "core reset: QUEUE_ENABLE after half a write");
    end

    // longer core reset with everything busy
    restart_traffic();
    wait_cycles(1200);
    core_reset_pulse(11);
    wait_sweep();
    check_counters("second core reset");
    restart_traffic();
    wait_cycles(1000);

    // both resets together at their minimum
    both_reset_pulse();
    wait_sweep();
    restart_traffic();
    wait_cycles(1000);
    iop.automatic_mode = 0;
    filler_on = 0;
    settle();
    check_quiet_registers("core reset");
    finish_run();
  endtask

  // cfg reset alone in mid-traffic keeps the configuration
  task automatic run_cfg_reset();
    axil_op op;
    bit [31:0] value;
    longint start;
    watchdog_cycles = 16000;
    start_run(0, 16'hFFFF);
    cc_ready_percent = 90;
    restart_traffic();
    wait_cycles(800);

    // during a taken write; descriptors pause so that no SQE depends on its outcome
    iop.automatic_mode = 0;
    wait_descriptors_out();
    wait_cycles(20);
    op = new(1, 'h014, 32'h0000_0C0D, 4'hF);
    axil_queue.push_back(op);
    while (!(op.address_done && op.data_done) && op.status == AXIL_WAITING) @(tick);
    cfg_reset_pulse();
    if (op.status == AXIL_DONE) begin
      if (op.response_time > cfg_reset_act_time + 2)
        report_error("cfg reset: a response came after the reset");
    end
    axil_read('h014, value, 0);
    if (value == 32'h0000_0C0D && op.status != AXIL_DONE) model.register_write(cycle, 'h014, 32'h0000_0C0D, 4'hF);
    else if (value != model.register_value('h014))
      report_error($sformatf("cfg reset: BAR_BASE_HI reads %08h, neither old nor written", value));
    axil_expect('h010, 32'h1234_0000, "cfg reset keeps BAR_BASE_LO");
    iop.automatic_mode = 1;
    for (int q = 0; q < 16; q++) axil_expect('h100 + 16 * q, doorbell_address(q)[31:0], "cfg reset keeps doorbells");
    axil_expect('h008, 32'h0000_FFFF, "cfg reset keeps QUEUE_ENABLE");
    axil_expect('h00C, 32'h0000_0008, "cfg reset keeps DOORBELL_STRIDE");
    wait_cycles(400);

    // during a read, then a write offered at release
    op = new(0, 'h004, 0, 0);
    axil_queue.push_back(op);
    while (op.start_time < 0) @(tick);
    wait_cycles(1);
    cfg_rst_n = 0;
    wait_cycles(8);
    op = new(1, 'h00C, 32'h0000_0008, 4'hF);
    axil_queue.push_back(op);
    cfg_rst_n = 1;
    wait_cycles(200);
    while (axil_queue.size() != 0 || axil_write_op != null) @(tick);

    // with the port idle
    cfg_reset_pulse();
    axil_expect('h010, 32'h1234_0000, "cfg reset keeps BAR_BASE_LO");
    wait_cycles(600);
    iop.automatic_mode = 0;
    filler_on = 0;
    settle();
    check_quiet_registers("cfg reset");
    finish_run();
  endtask

  // every start offset of a reset across one AXI4-Lite transfer
  task automatic run_reset_sweep();
    bit [31:0] value;
    int duration [2];
    watchdog_cycles = 30000;
    start_run(2, 16'h0001);
    for (int kind = 0; kind < 2; kind++) begin
      axil_op op = new(kind == 0, kind == 0 ? 'h014 : 'h000, 32'h0000_0101, 4'hF);
      axil_run(op);
      duration[kind] = int'(op.response_time - op.start_time);
      $display("reset_sweep: %s takes %0d core cycles", kind == 0 ? "write" : "read", duration[kind]);
    end
    for (int which = 0; which < 3; which++)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset <= duration[kind] + 3; offset++) begin
          axil_op op;
          bit [31:0] old_value = model.register_value('h014);
          bit [31:0] written = 32'h00AB_0000 + which * 256 + kind * 64 + offset;
          longint core_release;
          op = new(kind == 0, kind == 0 ? 'h014 : 'h000, written, 4'hF);
          while (cfg_clk != 1) @(tick);
          axil_queue.push_back(op);
          while (op.start_time < 0) @(tick);
          while (cycle < op.start_time + offset) @(tick);
          if (which != 1) core_rst_n = 0;
          if (which != 0) cfg_rst_n = 0;
          wait_cycles(4);
          core_rst_n = 1;
          core_release = cycle;
          if (which != 0) begin
            wait_cycles(4);
            cfg_rst_n = 1;
          end
          while (op.status == AXIL_WAITING && cycle < core_release + 60) @(tick);
          if (op.status == AXIL_WAITING) report_error($sformatf("reset_sweep: transfer never ended (offset %0d)", offset));
          if (which == 0 && op.status != AXIL_DONE) report_error("reset_sweep: core reset alone abandoned a transfer");
          if (kind == 0) begin
            axil_read('h014, value, 0);
            if (which == 1) begin
              if (op.status == AXIL_ABANDONED && value == written) model.register_write(cycle, 'h014, written, 4'hF);
              else if (value != model.register_value('h014))
                report_error($sformatf("reset_sweep: cfg reset at offset %0d left BAR_BASE_HI %08h (before %08h, written %08h)",
                                       offset, value, old_value, written));
            end else begin
              bit after_release = op.accept_time > core_release + 1;
              if (value != (after_release ? written : 0))
                report_error($sformatf("reset_sweep: %s at offset %0d left BAR_BASE_HI %08h (written %08h, taken at %0d, release %0d)",
                                       which == 0 ? "core reset" : "both resets", offset, value, written, op.accept_time,
                                       core_release));
              if (value != model.register_value('h014)) model.register_write(cycle, 'h014, value, 4'hF);
            end
          end
          wait_cycles(2);
        end
    wait_sweep();
    configure(16'h0001);
    settle();
    check_quiet_registers("reset sweep");
    finish_run();
  endtask

  function cq_packet cqe_write(int q, int entry, bit [127:0] value);
    bit [31:0] dwords [$];
    cq_packet p;
    for (int w = 0; w < 4; w++) dwords.push_back(value[32 * w +: 32]);
    p = script_write(TYPE_MEM_WRITE, 'h3000 + q * 128 + entry * 4, 4, dwords);
    return p;
  endfunction

  bit stream_on = 0;

  // cases where requests meet on one entry, slot or queue
  task automatic run_findings();
    bit [127:0] first;
    bit [127:0] second;
    bit [127:0] head;
    descriptor d;
    cq_packet reads [$];
    int index;
    int slot;
    longint start;
    watchdog_cycles = 20000;
    start_run(0, 16'h00FF);
    iop.allowed[7] = 0;

    // two CQE writes to one entry, the later wins
    first = {15'h0, 1'b1, 16'h0, 32'h0007_0000, 64'h1111_1111_1111_1111};
    second = {15'h0, 1'b1, 16'h0, 32'h0007_0000, 64'h2222_2222_2222_2222};
    head = {15'h0, 1'b1, 16'h0, 32'h0007_0000, 64'h3333_3333_3333_3333};
    begin
      cq_packet last;
      send_packet(cqe_write(7, 1, first));
      send_packet(cqe_write(7, 1, second));
      last = cqe_write(7, 0, head);
      wait_cycles(30);
      send_packet(last);
      wait_packet_sent(last);
      wait_cycles(60);
    end
    if (model.cq_head[7] != 2) report_error($sformatf("findings: queue 7 forwarded %0d CQEs, expected 2", model.cq_head[7]));

    // read of the PRP slot being written: with one slot free the builder must pick it
    for (int q = 0; q < 16; q++) drive[q].hold_completions = 1;
    for (int q = 0; q < 16; q++) iop.allowed[q] = q < 6;
    iop.list_percent = 100;
    iop.max_list_beats = 1;
    iop.automatic_mode = 1;
    start = cycle;
    while (!s_desc_prp_empty && cycle - start < 3000) @(tick);
    iop.automatic_mode = 0;
    wait_descriptors_out();
    settle();

    // Once for each tracker entry but the last, so that the builder's two command records each hold the
    // slot, and the held chunk of the read that runs on into the next slot takes every entry in turn
    for (int round = 0; round < model.tracker_depth - 1; round++) begin
      drive_model holder = drive[round % 6];
      index = -1;
      foreach (holder.fetched[i])
        if (holder.fetched[i].list && (index < 0 || holder.fetched[i].slot != 0)) index = i;
      if (index < 0) begin
        report_error($sformatf("findings: drive %0d holds no command with a list", round % 6));
        break;
      end
      slot = holder.fetched[index].slot;
      send_packet(holder.complete_fetched(index));
      start = cycle;
      while (model.slots_free() == 0 && cycle - start < 500) @(tick);
      wait_cycles(40);
      d = make_descriptor(rng, 6, 1, 2, iop.tag_next[6]);
      d.hold_after = 1;
      desc_hold = 1;
      iop.taken(d);
      iop.scripted.push_back(d);
      while (d.sent < 2) @(tick);
      wait_cycles(4);
      reads.delete();
      for (int k = 0; k < round; k++) reads.push_back(script_read('h2000 + slot * 32 + 4 * (k % 4), 4));
      // a read on into the next slot: its later chunk is dropped and split again after the wait
      if (slot < 127) reads.push_back(script_read('h2000 + slot * 32 + 8, 40));
      reads.push_back(script_read('h2000 + slot * 32, 32));
      reads.push_back(script_read('h2000 + slot * 32 + 8, 8));
      reads.push_back(script_read('h2000 + slot * 32 + 15, 2));
      foreach (reads[i]) send_packet(reads[i]);
      wait_cycles(100);
      foreach (reads[i])
        if (reads[i].first_beat_time >= 0) report_error("findings: a read of the PRP slot being written completed early");
      desc_hold = 0;
      foreach (reads[i]) wait_packet_done(reads[i]);
      foreach (reads[i]) begin
        if (reads[i].returned.size() != reads[i].length) report_error("findings: a read of the PRP slot returned no data");
        foreach (reads[i].returned[k]) begin
          int dword = reads[i].address - ('h2000 + slot * 32) + k;
          if (dword < 16 && reads[i].returned[k] != d.beats[2 + dword / 8][(dword % 8) * 32 +: 32])
            report_error($sformatf("findings: slot %0d dword %0d read %08h while it was written, the new list has %08h",
                                   slot, dword, reads[i].returned[k], d.beats[2 + dword / 8][(dword % 8) * 32 +: 32]));
        end
      end
      wait_descriptors_out();
      wait_cycles(20);
    end
    for (int q = 0; q < 16; q++) drive[q].hold_completions = 0;
    wait_descriptors_out();
    settle();

    // descriptor finished after its queue is disabled
    d = make_descriptor(rng, 5, 0, 0, iop.tag_next[5]);
    d.hold_after = 0;
    desc_hold = 1;
    iop.scripted.push_back(d);
    while (d.sent < 1) @(tick);
    index = model.sq_tail[5] == 0 ? 31 : model.sq_tail[5] - 1;
    enable_queues(16'h00DF);
    desc_hold = 0;
    wait_descriptors_out();
    wait_cycles(60);
    begin
      cq_packet p = script_read(5 * 512 + index * 16, 16);
      p.strict = 1;
      send_packet(p);
      wait_packet_done(p);
      if (p.returned.size() != 16) report_error("findings: the SQE read of the disabled queue returned no data");
      else for (int k = 1; k < 16; k++)
        if (p.returned[k] != d.beats[k / 8][(k % 8) * 32 +: 32])
          report_error($sformatf("findings: SQE of a descriptor finished after its queue was disabled, dword %0d reads %08h",
                                 k, p.returned[k]));
    end

    // clearing on enable of queues 8 to 15, with CQE writes to queue 7 in flight
    enable_queues(16'hFFFF);
    for (int q = 7; q < 16; q++) iop.allowed[q] = 0;
    begin
      cq_packet last;
      for (int q = 8; q < 16; q++)
        for (int e = 1; e < 32; e++) begin
          last = cqe_write(q, e, {15'h0, 1'b1, 16'h0, 16'(q), 16'h0, 32'hDEAD_0000 + 32'(e), 32'(q)});
          send_packet(last);
        end
      wait_packet_sent(last);
      wait_cycles(60);
    end
    for (int q = 8; q < 16; q++)
      if (model.cq_head[q] != 0) report_error($sformatf("findings: queue %0d forwarded %0d CQEs without entry 0", q, model.cq_head[q]));
    enable_queues(16'h00FF);
    iop.allowed[7] = 0;
    stream_on = 1;
    fork
      while (stream_on) begin
        bit [31:0] dwords [$];
        cq_packet p;
        for (int e = 8; e < 16; e++) begin
          bit [127:0] value = {15'h0, 1'b0, 16'h0, 16'h7, 16'h0, 64'(e)};
          for (int w = 0; w < 4; w++) dwords.push_back(value[32 * w +: 32]);
        end
        p = script_write(TYPE_MEM_WRITE, 'h3000 + 7 * 128 + 8 * 4, 32, dwords);
        send_packet(p);
        wait_packet_sent(p);
      end
    join_none
    wait_cycles(40);
    axil_write('h008, 32'h0000_FFFF);
    for (int q = 8; q < 16; q++) begin
      drive[q].restart();
      iop.reset_queue(q);
    end
    wait_clearing();
    stream_on = 0;
    wait_cycles(40);
    for (int q = 8; q < 16; q++)
      for (int e = 0; e < 32; e++) begin
        cq_packet p = cqe_write(q, e, {15'h0, 1'b1, 16'h0, 16'(q), 16'h0, 32'hF00D_0000 + 32'(e), 32'(q)});
        send_packet(p);
        wait_packet_sent(p);
        wait_cycles(12);
        if (model.cq_head[q] != (e + 1) % 32 || model.cq_phase[q] != (e == 31 ? 0 : 1)) begin
          report_error($sformatf("findings: queue %0d shows head %0d after entry %0d was written since its enable", q,
                                 model.cq_head[q], e));
          break;
        end
      end
    enable_queues(16'h00FF);
    iop.allowed[7] = 0;
    iop.list_percent = 50;
    iop.automatic_mode = 1;
    wait_cycles(600);
    iop.automatic_mode = 0;
    settle();
    check_quiet_registers("findings");
    finish_run();
  endtask

  int bank_block = 0;

  // the descriptor beat whose word goes to each bank: words 0 and 1 of an even or odd entry, then list words 0 and 1
  function int bank_beat(int bank);
    case (bank)
      0, 2: return 0;
      1, 3: return 1;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  // one-beat read of a bank, in queue 15 or in PRP slots 112 and up, which no descriptor of the banks run writes
  function cq_packet bank_read(int bank);
    int address;
    if (bank < 4) address = 15 * 512 + (bank_block % 16) * 32 + bank * 8 + 2;
    else address = 'h2000 + (112 + bank_block % 16) * 32 + (bank - 4) * 8 + 2;
    bank_block++;
    return script_read(address, 4);
  endfunction

  // a descriptor with two list beats for queue q, taken up to the beat before the one that writes the bank; one
  // that writes a list word goes to an odd entry, so that its SQE words stay out of banks 0 and 1
  task automatic hold_descriptor(int q, int bank, output descriptor d, output int entry);
    int beat = bank_beat(bank);
    if (model.sq_tail[q] % 2 != (bank < 4 ? bank / 2 : 1)) begin
      descriptor filler = make_descriptor(rng, q, 0, 0, iop.tag_next[q]);
      iop.taken(filler);
      iop.scripted.push_back(filler);
      wait_descriptors_out();
      wait_cycles(8);
    end
    entry = model.sq_tail[q];
    d = make_descriptor(rng, q, 1, 2, iop.tag_next[q]);
    iop.taken(d);
    if (beat == 0) return;
    d.hold_after = beat - 1;
    desc_hold = 1;
    iop.scripted.push_back(d);
    while (d.sent < beat) @(tick);
    wait_cycles(6);
  endtask

  // reads of the entry that a held descriptor keeps busy
  task automatic hold_reads(int address, int count, ref cq_packet held [$]);
    held.delete();
    for (int i = 0; i < count; i++) begin
      cq_packet p = script_read(address + 4 * (i % 4), 4);
      longint start = cycle;
      p.strict = 1;
      held.push_back(p);
      send_packet(p);
      while (p.sent == 0 && cycle - start < 40) @(tick);
      if (p.sent == 0) begin
        report_error($sformatf("banks: read %0d of a busy entry not taken", i));
        break;
      end
    end
    wait_cycles(4);
  endtask

  // the held descriptor goes on, and the read is offered the given number of cycles later (earlier when negative)
  task automatic release_with_read(descriptor d, int bank, cq_packet p, int offset, output int latency, output int measured);
    int beat = bank_beat(bank);
    if (offset < 0) begin
      send_packet(p);
      wait_cycles(-offset);
    end
    if (beat == 0) iop.scripted.push_back(d);
    else desc_hold = 0;
    if (offset > 0) wait_cycles(offset);
    if (offset >= 0) send_packet(p);
    wait_packet_done(p);
    wait_descriptors_out();
    wait_cycles(8);
    latency = int'(p.first_beat_time - p.accept_time);
    measured = int'(p.accept_time - d.beat_time[beat]);
  endtask

  int bank_queue = 1;

  // a queue of the banks run whose tail entry is odd or even, or -1
  function int queue_at_parity(int parity);
    for (int q = 1; q <= 13; q++)
      if (model.sq_tail[q] % 2 == parity && model.sq_tail[q] < 30) return q;
    return -1;
  endfunction

  // a lone read and a descriptor word in one bank, the read taken the given cycles after the word's beat
  task automatic bank_trial(int bank, int offset, int held_count, output int latency, output int measured,
                            input int queue = -1);
    descriptor d;
    cq_packet held [$];
    cq_packet r = bank_read(bank);
    int entry;
    if (queue < 0) begin
      queue = bank_queue;
      bank_queue = bank_queue % 13 + 1;
    end
    hold_descriptor(queue, bank, d, entry);
    if (held_count > 0) hold_reads(d.queue * 512 + entry * 16, held_count, held);
    release_with_read(d, bank, r, offset, latency, measured);
    foreach (held[i]) wait_packet_done(held[i]);
  endtask

  // a lone read that wins its bank from a builder write, and a read of the entry that the write goes to,
  // offered the given number of cycles after the lone read
  task automatic waiting_write_trial(int bank, int offset, int delay);
    descriptor d;
    int entry;
    int beat = bank_beat(bank);
    int first = offset + delay < offset ? offset + delay : offset;
    int last = offset + delay > offset ? offset + delay : offset;
    cq_packet lone = bank_read(bank);
    cq_packet written;
    hold_descriptor(bank_queue, bank, d, entry);
    bank_queue = bank_queue % 13 + 1;
    written = script_read(d.queue * 512 + entry * 16, 16);
    if (first > 0) first = 0;
    if (last < 0) last = 0;
    for (int t = first; t <= last; t++) begin
      if (t == 0 && beat == 0) iop.scripted.push_back(d);
      if (t == 0 && beat != 0) desc_hold = 0;
      if (t == offset) send_packet(lone);
      if (t == offset + delay) send_packet(written);
      if (t < last) @(tick);
    end
    wait_packet_done(lone);
    wait_packet_done(written);
    wait_descriptors_out();
    wait_cycles(8);
    if (written.first_beat_time < 0)
      report_error($sformatf("banks: read of queue %0d entry %0d, %0d cycles after a read in bank %0d, returned nothing",
                             d.queue, entry, delay, bank));
    else if (written.accept_time > d.beat_time[0] && written.first_beat_time <= d.beat_time[d.beats.size() - 1])
      report_error($sformatf("banks: read of queue %0d entry %0d, %0d cycles after a read in bank %0d, returned before the last descriptor beat",
                             d.queue, entry, delay, bank));
  endtask

  // bank arbitration against the builder, and uncontended reads in every tracker entry
  task automatic run_banks();
    descriptor d;
    cq_packet held [$];
    int depth;
    int entry;
    int latency;
    int measured;
    int offset [4];
    int meet [4];
    int later_banks [4] = '{1, 3, 4, 5};
    int pairs = 0;
    watchdog_cycles = 30000;
    start_run(0, 16'hFFFF);
    depth = model.tracker_depth;
    for (int q = 0; q < 16; q++) drive[q].paused = 1;

    // every chunk shape at the seventh edge, with 0 to depth - 1 entries held on a busy entry, so that
    // the read takes each tracker entry in turn
    hold_descriptor(0, 1, d, entry);
    latency_check = 1;
    for (int count = 0; count < depth; count++) begin
      for (int first = 0; first < 4; first++)
        for (int last = first; last < 4; last++) begin
          int base = count % 2 == 0 ? 14 * 512 + (count % 16) * 32 : 'h2000 + (100 + count) * 32;
          cq_packet p = script_read(base + first * 8 + 1, (last - first) * 8 + 6);
          send_packet(p);
          wait_packet_done(p);
          wait_cycles(2);
        end
      begin
        cq_packet p = script_read(entry * 16 + 4 * (count % 4), 4);
        longint start = cycle;
        p.strict = 1;
        held.push_back(p);
        send_packet(p);
        while (p.sent == 0 && cycle - start < 40) @(tick);
        if (p.sent == 0) report_error($sformatf("banks: read of a busy entry not taken with %0d held", count));
      end
    end
    latency_check = 0;
    if (latency_count < depth * 10)
      report_error($sformatf("banks: %0d uncontended reads measured, expected %0d", latency_count, depth * 10));
    desc_hold = 0;
    foreach (held[i]) wait_packet_done(held[i]);
    wait_descriptors_out();
    wait_cycles(20);

    // A lone one-beat read that meets a builder write in its bank waits one cycle, and the next write in
    // that bank waits for the next read instead. The offset of the meeting is found for each beat first.
    for (int beat = 0; beat < 4; beat++) begin
      int bank = beat == 0 ? 0 : beat == 1 ? 1 : beat + 2;
      meet[beat] = -100;
      for (int shift = -4; shift <= 10; shift++) begin
        bank_trial(bank, shift, 0, latency, measured);
        if (latency == 8) begin
          offset[beat] = shift;
          meet[beat] = measured;
          break;
        end
        if (latency != 7)
          report_error($sformatf("banks: lone read in bank %0d taken %0d cycles after beat %0d took %0d cycles", bank,
                                 measured, beat, latency));
      end
      if (meet[beat] == -100) begin
        report_error($sformatf("banks: no lone read met the write of beat %0d in bank %0d", beat, bank));
        continue;
      end
      $display("banks: a read taken %0d cycles after beat %0d meets its word in bank %0d", meet[beat], beat, bank);
      bank_trial(bank, offset[beat], 0, latency, measured);
      pairs++;
      if (measured != meet[beat] || latency != 7)
        report_error($sformatf("banks: read in bank %0d taken %0d cycles after beat %0d took %0d cycles after a lone read lost that bank, expected 7",
                               bank, measured, beat, latency));
    end

    // again in every bank, with 0 to depth - 1 tracker entries held when the read goes first
    for (int round = 0; round < depth + 2 && pairs > 0; round++) begin
      int bank = round < 2 ? round * 2 : later_banks[round % 4];
      int beat = bank_beat(bank);
      int held_count = round < 2 ? 0 : round - 2;
      if (meet[beat] == -100) continue;
      bank_trial(bank, offset[beat], 0, latency, measured);
      if (measured != meet[beat] || latency != 8)
        report_error($sformatf("banks: lone read in bank %0d taken %0d cycles after beat %0d took %0d cycles, expected 8 behind the write",
                               bank, measured, beat, latency));
      bank_trial(bank, offset[beat], held_count, latency, measured);
      if (measured != meet[beat] || latency != 7)
        report_error($sformatf("banks: read in bank %0d with %0d entries held, taken %0d cycles after beat %0d, took %0d cycles after a lone read lost that bank, expected 7",
                               bank, held_count, measured, beat, latency));
      pairs++;
    end
    $display("FIGURE bank_pairs %0d", pairs);

    // two words of one descriptor wait behind reads, the second half of an even entry and the first list word
    if (meet[1] != -100 && meet[2] != -100) begin
      descriptor whole;
      cq_packet sqe;
      cq_packet list;
      int first_latency;
      int slot;
      int queue;

      // the queues are picked so that no other word goes to bank 1 or 4 in between
      bank_trial(1, offset[1], 0, first_latency, measured);
      queue = queue_at_parity(1);
      if (queue < 0) report_error("banks: no queue with an odd tail");
      bank_trial(4, offset[2], 0, latency, measured, queue < 0 ? 1 : queue);
      if (first_latency != 8 || latency != 8)
        report_error($sformatf("banks: lone reads in banks 1 and 4 took %0d and %0d cycles, expected 8 behind the writes",
                               first_latency, latency));
      queue = queue_at_parity(0);
      if (queue < 0) report_error("banks: no queue with an even tail");
      if (queue < 0) queue = 1;
      entry = model.sq_tail[queue];
      whole = make_descriptor(rng, queue, 1, 4, iop.tag_next[queue]);
      iop.taken(whole);
      iop.scripted.push_back(whole);
      wait_descriptors_out();
      wait_cycles(40);
      sqe = script_read(queue * 512 + entry * 16, 16);
      sqe.strict = 1;
      send_packet(sqe);
      wait_packet_done(sqe);
      slot = sqe.returned.size() == 16 ? int'(sqe.returned[0][30:24]) : 0;
      list = script_read('h2000 + slot * 32, 32);
      list.strict = 1;
      send_packet(list);
      wait_packet_done(list);
      if (sqe.returned.size() != 16 || list.returned.size() != 32) begin
        report_error("banks: the entry or list of the descriptor with two waiting words returned no data");
      end else begin
        for (int k = 1; k < 16; k++)
          if (k != 8 && k != 9 && sqe.returned[k] != whole.beats[k / 8][(k % 8) * 32 +: 32])
            report_error($sformatf("banks: SQE dword %0d reads %08h after two of its words waited", k, sqe.returned[k]));
        for (int k = 0; k < 32; k++)
          if (list.returned[k] != whole.beats[2 + k / 8][(k % 8) * 32 +: 32])
            report_error($sformatf("banks: list dword %0d of slot %0d reads %08h after two words waited", k, slot,
                                   list.returned[k]));
      end
    end

    // reads of the entry behind a waiting write, offered in the cycles around the wait
    // The first trial of each pair leaves the bank to the next lone read, which then makes the builder's
    // write wait.
    for (int bank = 0; bank < 4; bank++) begin
      int beat = bank_beat(bank);
      if (meet[beat] == -100) continue;
      for (int delay = -2; delay <= 3; delay++) begin
        bank_trial(bank, offset[beat], 0, latency, measured);
        waiting_write_trial(bank, offset[beat], delay);
      end
    end

    for (int q = 0; q < 16; q++) drive[q].paused = 0;
    settle();
    check_quiet_registers("banks");
    finish_run();
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "hazard": run_hazard();
      "reads": run_reads();
      "errors": run_errors();
      "queues": run_queues();
      "slots": run_slots();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_sweep": run_reset_sweep();
      "findings": run_findings();
      "banks": run_banks();
      default: begin
        report_error({"unknown test ", test});
        finish_run();
      end
    endcase
  endtask
