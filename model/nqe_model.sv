package nqe_model_pkg;

  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;
  localparam int SQ_UNITS = 512;
  localparam int UNITS = 640;
  localparam int PRP_DWORD = 'h2000;
  localparam int CQ_DWORD = 'h3000;
  localparam int UNMAPPED_DWORD = 'h3800;
  localparam int BAR_DWORDS = 'h4000;

  localparam bit [31:0] ID_VALUE = 32'h4E51_4501;

  // one state of a submission queue entry or PRP slot
  class unit_version;
    longint start;
    longint commit;
    bit complete;
    bit slot_open;
    int command;
    bit [31:0] data [32];
    bit written [32];

    function new(longint start_time);
      start = start_time;
      commit = NEVER;
      complete = 0;
      slot_open = 0;
      command = -1;
      foreach (data[i]) begin
        data[i] = 0;
        written[i] = 0;
      end
    endfunction
  endclass

  // one descriptor taken by the builder
  class command_record;
    int id;
    int queue;
    int entry;
    bit list;
    bit [7:0] iop_tag;
    int slot;
    int list_beats;
    int beats;
    int post_tail;
    longint first_time;
    longint last_time;
    bit sqe_known;
    bit complete;
    bit committed;
    longint commit_time;
    bit orphan;
    bit [47:0] bar_base;
    bit [47:0] bar_bases [$];
    bit [31:0] sqe [16];
    bit [31:0] prp [32];
    unit_version sq_version;

    function new();
      slot = -1;
      list_beats = 0;
      beats = 0;
      sqe_known = 0;
      complete = 0;
      committed = 0;
      commit_time = NEVER;
      orphan = 0;
      last_time = NEVER;
      foreach (sqe[i]) sqe[i] = 0;
      foreach (prp[i]) prp[i] = 0;
    endfunction
  endclass

  // queues live in objects and are changed through a local handle, because Verilator
  // loses pushes to an element of an unpacked array of queues inside a loop
  class version_chain;
    unit_version items [$];
  endclass

  class command_list;
    command_record items [$];
  endclass

  // a BAR base value and the cycles in which the builder may use it
  class bar_base_span;
    bit [47:0] value;
    longint first;
    longint last;
  endclass

  class chunk_expect;
    bit ur;
    int first_dword;
    int dwords;
    int remaining;
    int lower_address;
  endclass

  class read_request;
    int serial;
    longint accept_time;
    bit [15:0] requester_id;
    bit [9:0] tag;
    bit strict;
    int request_dwords;
    int first_dword;
    chunk_expect chunks [$];
  endclass

  class nqe_model;
    int tracker_depth;
    string errors [$];

    // configuration registers
    bit [15:0] queue_enable;
    bit [15:0] stride;
    bit [47:0] bar_base;
    bit [63:0] sq_doorbell [16];
    bit [63:0] previous_sq_doorbell [16];
    bit [15:0] previous_stride;
    bar_base_span bar_history [$];
    longint config_change_time;

    // a register write whose address and data were taken but whose response is still to come
    bit write_open;
    bit [63:0] pending_sq_doorbell [16];
    bit [15:0] pending_stride;
    bit [47:0] pending_bar_base;
    longint disable_time [16];

    // counters
    int count_ur;
    int count_write_drop;
    int count_cqe_drop;
    int count_desc_error;
    int count_stray;

    // builder state
    int sq_head [16];
    int sq_tail [16];
    int slot_owner [128];
    command_record slot_command [128];
    longint slot_release_time [128];
    // a slot may be given again once the CQE that frees it is in the CQ, before the IOP takes that CQE
    longint slot_release_written [128];
    int slot_released_early [128];
    command_record commands [$];
    command_list uncommitted [16];
    command_record unbound [$];
    int next_command;

    // descriptor framing
    int desc_beat_index;
    bit desc_dropping;
    command_record desc_current;

    // beat 0 waiting in the builder for an entry or a slot
    bit desc_waiting;
    bit desc_resuming;
    bit [255:0] desc_waiting_beat;
    longint desc_waiting_since;
    longint desc_room_time;
    bit enable_write_open;
    bit [15:0] pending_enable;

    // monitor state
    bit [127:0] cq_mem [512];
    int cq_head [16];
    bit cq_phase [16];
    int cq_forward_count [16];
    int cq_rung_count [16];
    longint forwarded;

    // memory image
    version_chain history [UNITS];
    bit [31:0] orig [UNITS][32];
    bit orig_known [UNITS][32];

    // reads in flight
    read_request outstanding [bit [25:0]];
    int request_serial;

    function new();
      tracker_depth = 16;
      request_serial = 0;
      next_command = 0;
      forwarded = 0;
      for (int q = 0; q < 16; q++) begin
        uncommitted[q] = new();
        cq_forward_count[q] = 0;
        cq_rung_count[q] = 0;
      end
      for (int u = 0; u < UNITS; u++) begin
        unit_version v;
        version_chain h;
        v = new(-1);
        v.complete = 1;
        v.commit = -1;
        h = new();
        h.items.push_back(v);
        history[u] = h;
        for (int k = 0; k < 32; k++) begin
          orig[u][k] = 0;
          orig_known[u][k] = 0;
        end
      end
      reset_core_state(0);
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    // reset of the core_clk domain

    function void reset_core_state(longint t);
      bit forget_prp = 0;
      queue_enable = 0;
      stride = 16'h0004;
      previous_stride = 16'h0004;
      bar_base = 0;
      bar_history.delete();
      note_bar_base(t);
      config_change_time = -100;
      write_open = 0;
      for (int q = 0; q < 16; q++) begin
        sq_doorbell[q] = 0;
        previous_sq_doorbell[q] = 0;
        disable_time[q] = -100;
        sq_head[q] = 0;
        sq_tail[q] = 0;
        cq_head[q] = 0;
        cq_phase[q] = 0;
        cq_forward_count[q] = 0;
        cq_rung_count[q] = 0;
        begin
          command_list pending = uncommitted[q];
          foreach (pending.items[i]) begin
            forget_unit(pending.items[i].queue * 32 + pending.items[i].entry, t);
            if (pending.items[i].list) forget_prp = 1;
          end
          pending.items.delete();
        end
      end
      if (unbound.size() != 0) forget_prp = 1;
      foreach (unbound[i]) unbound[i].orphan = 1;
      if (forget_prp)
        for (int s = 0; s < 128; s++) forget_unit(SQ_UNITS + s, t);
      for (int s = 0; s < 128; s++) begin
        slot_owner[s] = -1;
        slot_command[s] = null;
        slot_release_time[s] = t;
        slot_release_written[s] = t;
        slot_released_early[s] = -1;
      end
      count_ur = 0;
      count_write_drop = 0;
      count_cqe_drop = 0;
      count_desc_error = 0;
      count_stray = 0;
      desc_beat_index = 0;
      desc_dropping = 0;
      desc_current = null;
      desc_waiting = 0;
      enable_write_open = 0;
      foreach (cq_mem[i]) cq_mem[i] = 0;
      outstanding.delete();
    endfunction

    function void core_reset(longint t);
      reset_core_state(t);
    endfunction

    // the unit's memory is no longer known, because a write may have been cut
    function void forget_unit(int unit, longint t);
      unit_version v = new(t);
      v.complete = 1;
      v.commit = t;
      add_version(unit, v);
      for (int k = 0; k < 32; k++) orig_known[unit][k] = 0;
    endfunction

    function void add_version(int unit, unit_version v);
      version_chain h = history[unit];
      h.items.push_back(v);
      while (h.items.size() > 6) void'(h.items.pop_front());
    endfunction

    function unit_version latest_version(int unit);
      version_chain h = history[unit];
      return h.items[h.items.size() - 1];
    endfunction

    // registers

    function bit register_mapped(int address, output bit read_only);
      read_only = 0;
      address[1:0] = 0;
      case (address)
        'h000, 'h004: begin read_only = 1; return 1; end
        'h008, 'h00C, 'h010, 'h014: return 1;
        'h020, 'h024, 'h028, 'h02C, 'h030: return 1;
        default: ;
      endcase
      if (address >= 'h100 && address < 'h200) begin
        read_only = address[3];
        return 1;
      end
      return 0;
    endfunction

    function bit [1:0] write_response(int address);
      bit read_only;
      if (!register_mapped(address, read_only)) return 2'b11;
      if (read_only) return 2'b10;
      return 2'b00;
    endfunction

    function bit [31:0] apply_strobe(bit [31:0] old_value, bit [31:0] value, bit [3:0] strobe);
      bit [31:0] result = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) result[8*b +: 8] = value[8*b +: 8];
      return result;
    endfunction

    // value of a RW register as it reads back
    function bit [31:0] register_value(int address);
      int q;
      address[1:0] = 0;
      case (address)
        'h000: return ID_VALUE;
        'h008: return {16'h0, queue_enable};
        'h00C: return {16'h0, stride[15:2], 2'b00};
        'h010: return {bar_base[15:0], 16'h0};
        'h014: return bar_base[47:16];
        'h020: return count_ur > 'hFFFF ? 'hFFFF : count_ur;
        'h024: return count_write_drop > 'hFFFF ? 'hFFFF : count_write_drop;
        'h028: return count_cqe_drop > 'hFFFF ? 'hFFFF : count_cqe_drop;
        'h02C: return count_desc_error > 'hFFFF ? 'hFFFF : count_desc_error;
        'h030: return count_stray > 'hFFFF ? 'hFFFF : count_stray;
        default: ;
      endcase
      q = (address - 'h100) / 16;
      case (address[3:0])
        4'h0: return {sq_doorbell[q][31:2], 2'b00};
        4'h4: return sq_doorbell[q][63:32];
        4'h8: return (sq_tail[q] << 8) | sq_head[q];
        default: return (int'(cq_phase[q]) << 8) | cq_head[q];
      endcase
    endfunction

    function int slots_free();
      int n = 0;
      for (int s = 0; s < 128; s++)
        if (slot_owner[s] < 0) n++;
      foreach (unbound[i])
        if (!unbound[i].orphan) n--;
      return n;
    endfunction

    function bit [31:0] status_value();
      return {11'h0, 5'(tracker_depth), 14'h0, slots_free() <= 0, 1'b0};
    endfunction

    // the new values of the registers that shape traffic, once this write has applied
    function void register_write_begin(longint t, int address, bit [31:0] value, bit [3:0] strobe);
      bit [31:0] merged;
      int q;
      address[1:0] = 0;
      q = (address - 'h100) / 16;
      if (write_response(address) != 2'b00) return;
      pending_stride = stride;
      pending_bar_base = bar_base;
      for (int k = 0; k < 16; k++) pending_sq_doorbell[k] = sq_doorbell[k];
      case (address)
        'h00C: begin
          merged = apply_strobe({16'h0, stride}, value, strobe);
          pending_stride = {merged[15:2], 2'b00};
        end
        'h010: begin
          merged = apply_strobe({bar_base[15:0], 16'h0}, value, strobe);
          pending_bar_base[15:0] = merged[31:16];
        end
        'h014: pending_bar_base[47:16] = apply_strobe(bar_base[47:16], value, strobe);
        default:
          if (address >= 'h100 && address < 'h200 && !address[3]) begin
            if (address[3:0] == 0) begin
              merged = apply_strobe({sq_doorbell[q][31:2], 2'b00}, value, strobe);
              pending_sq_doorbell[q][31:0] = {merged[31:2], 2'b00};
            end else begin
              pending_sq_doorbell[q][63:32] = apply_strobe(sq_doorbell[q][63:32], value, strobe);
            end
          end
      endcase
      write_open = 1;
      enable_write_open = address == 'h008;
      pending_enable = apply_strobe({16'h0, queue_enable}, value, strobe);
      if (pending_bar_base != bar_base) begin
        bar_base_span span = new();
        span.value = pending_bar_base;
        span.first = t;
        span.last = NEVER;
        bar_history.push_back(span);
      end
    endfunction

    // The written value applies between the write's acceptance and one cycle after its response, and
    // every older value may be used until then.
    function void note_bar_base(longint t);
      if (bar_history.size() == 0 || bar_history[bar_history.size() - 1].value != bar_base) begin
        bar_base_span span = new();
        span.value = bar_base;
        span.first = t;
        span.last = NEVER;
        bar_history.push_back(span);
      end
      for (int i = 0; i < bar_history.size() - 1; i++)
        if (bar_history[i].last > t + 1) bar_history[i].last = t + 1;
      while (bar_history.size() > 1 && bar_history[0].last < t - 1000) void'(bar_history.pop_front());
    endfunction

    // BAR base values that the builder may have used between two cycles
    function void bar_bases_between(longint first, longint last, ref bit [47:0] values [$]);
      values.delete();
      foreach (bar_history[i])
        if (bar_history[i].first <= last && bar_history[i].last >= first) values.push_back(bar_history[i].value);
    endfunction

    function void register_write(longint t, int address, bit [31:0] value, bit [3:0] strobe);
      bit [31:0] merged;
      int q;
      address[1:0] = 0;
      write_open = 0;
      enable_write_open = 0;
      if (write_response(address) != 2'b00) return;
      case (address)
        'h008: begin
          merged = apply_strobe({16'h0, queue_enable}, value, strobe);
          set_queue_enable(t, merged[15:0]);
          return;
        end
        'h00C: begin
          merged = apply_strobe({16'h0, stride}, value, strobe);
          previous_stride = stride;
          for (int k = 0; k < 16; k++) previous_sq_doorbell[k] = sq_doorbell[k];
          config_change_time = t;
          stride = {merged[15:2], 2'b00};
          return;
        end
        'h010: begin
          merged = apply_strobe({bar_base[15:0], 16'h0}, value, strobe);
          bar_base[15:0] = merged[31:16];
          note_bar_base(t);
          return;
        end
        'h014: begin
          bar_base[47:16] = apply_strobe(bar_base[47:16], value, strobe);
          note_bar_base(t);
          return;
        end
        'h020: begin count_ur = 0; return; end
        'h024: begin count_write_drop = 0; return; end
        'h028: begin count_cqe_drop = 0; return; end
        'h02C: begin count_desc_error = 0; return; end
        'h030: begin count_stray = 0; return; end
        default: ;
      endcase
      q = (address - 'h100) / 16;
      previous_stride = stride;
      for (int k = 0; k < 16; k++) previous_sq_doorbell[k] = sq_doorbell[k];
      config_change_time = t;
      if (address[3:0] == 0) begin
        merged = apply_strobe({sq_doorbell[q][31:2], 2'b00}, value, strobe);
        sq_doorbell[q][31:0] = {merged[31:2], 2'b00};
      end else begin
        sq_doorbell[q][63:32] = apply_strobe(sq_doorbell[q][63:32], value, strobe);
      end
    endfunction

    function void set_queue_enable(longint t, bit [15:0] value);
      bit forget_prp = 0;
      for (int q = 0; q < 16; q++) begin
        if (value[q] && !queue_enable[q]) begin
          sq_head[q] = 0;
          sq_tail[q] = 0;
          cq_head[q] = 0;
          cq_phase[q] = 1;
          cq_forward_count[q] = 0;
          cq_rung_count[q] = 0;
          begin
            command_list pending = uncommitted[q];
            pending.items.delete();
          end
          for (int e = 0; e < 32; e++) cq_mem[q * 32 + e] = 0;
        end
        if (!value[q] && queue_enable[q]) begin
          disable_time[q] = t;
          for (int s = 0; s < 128; s++) begin
            if (slot_owner[s] == q) begin
              slot_owner[s] = -1;
              slot_command[s] = null;
              slot_release_time[s] = t;
              if (slot_release_written[s] == NEVER) slot_release_written[s] = t;
            end
            if (slot_released_early[s] == q) slot_released_early[s] = -1;
          end
          foreach (unbound[i])
            if (unbound[i].queue == q && !unbound[i].orphan) begin
              unbound[i].orphan = 1;
              forget_prp = 1;
            end
        end
      end
      if (forget_prp)
        for (int s = 0; s < 128; s++)
          if (slot_owner[s] < 0) forget_unit(SQ_UNITS + s, t);
      queue_enable = value;
    endfunction

    // completion queue monitor

    function int pending_forwards(int q, output int final_sq_head, output int released_slots);
      int head = cq_head[q];
      bit phase = cq_phase[q];
      int n = 0;
      final_sq_head = sq_head[q];
      released_slots = 0;
      while (n < 32) begin
        bit [127:0] entry = cq_mem[q * 32 + head];
        if (entry[112] != phase) break;
        final_sq_head = entry[68:64];
        if (entry[111] && slot_owner[entry[110:104]] == q) released_slots++;
        n++;
        head = (head + 1) % 32;
        if (head == 0) phase = !phase;
      end
      return n;
    endfunction

    function bit queue_full(int q);
      return (sq_tail[q] + 1) % 32 == sq_head[q];
    endfunction

    // full even after every CQE that the monitor can still forward
    function bit queue_full_settled(int q);
      int final_head;
      int released;
      void'(pending_forwards(q, final_head, released));
      return (sq_tail[q] + 1) % 32 == final_head;
    endfunction

    function int slots_free_settled();
      int released = 0;
      for (int q = 0; q < 16; q++) begin
        int final_head;
        int r;
        if (queue_enable[q]) void'(pending_forwards(q, final_head, r));
        else r = 0;
        released += r;
      end
      return slots_free() + released;
    endfunction

    function void cqe_forward(longint t, int q, bit [127:0] value);
      int index = q * 32 + cq_head[q];
      bit [127:0] expected = cq_mem[index];
      if (!queue_enable[q] && t > disable_time[q] + 8) begin
        fail($sformatf("cqe: entry forwarded from disabled queue %0d", q));
        return;
      end
      if (expected[112] != cq_phase[q]) begin
        fail($sformatf("cqe: queue %0d forwarded entry %0d whose phase tag is not the expected %0d (%032h)",
                       q, cq_head[q], cq_phase[q], value));
        return;
      end
      if (value != expected) begin
        fail($sformatf("cqe: queue %0d entry %0d forwarded %032h, expected %032h", q, cq_head[q], value, expected));
        return;
      end
      forwarded++;
      cq_head[q] = (cq_head[q] + 1) % 32;
      if (cq_head[q] == 0) cq_phase[q] = !cq_phase[q];
      sq_head[q] = value[68:64];
      if (value[111]) begin
        int s = value[110:104];
        if (slot_released_early[s] == q) begin
          slot_released_early[s] = -1;
        end else if (slot_owner[s] == q) begin
          slot_owner[s] = -1;
          slot_command[s] = null;
          slot_release_time[s] = t;
          if (slot_release_written[s] == NEVER) slot_release_written[s] = t;
        end else begin
          count_stray++;
        end
      end
      cq_forward_count[q]++;
    endfunction

    // completer requests

    function bit [25:0] request_key(bit [15:0] requester_id, bit [9:0] tag);
      return {requester_id, tag};
    endfunction

    // a request taken on pcie_cq, given whole (every beat)
    function void cq_request(longint t, bit [55:0] header, bit [255:0] data [$], bit [7:0] keep [$], bit strict);
      int kind = header[4:1];
      int address = header[18:5];
      int length = header[29:19] == 0 ? 1024 : int'(header[29:19]);
      bit [15:0] requester_id = header[45:30];
      bit [9:0] tag = header[55:46];
      int last = address + length;
      case (kind)
        0: begin
          if ((address < PRP_DWORD && last <= PRP_DWORD) ||
              (address >= PRP_DWORD && address < CQ_DWORD && last <= CQ_DWORD))
            add_read(t, requester_id, tag, address, length, strict);
          else
            add_ur(t, requester_id, tag, address % 32);
        end
        1: cq_write(t, address, length, data, keep);
        2, 3, 4, 5, 6, 7, 8, 9, 10, 11: add_ur(t, requester_id, tag, 0);
        default: count_write_drop++;
      endcase
    endfunction

    function void add_read(longint t, bit [15:0] requester_id, bit [9:0] tag, int address, int length, bit strict);
      read_request r = new();
      int d = address;
      int last = address + length;
      r.serial = request_serial++;
      r.accept_time = t;
      r.requester_id = requester_id;
      r.tag = tag;
      r.strict = strict;
      r.first_dword = address;
      r.request_dwords = length;
      while (d < last) begin
        chunk_expect c = new();
        int block_end = (d / 32 + 1) * 32;
        int chunk_end = last < block_end ? last : block_end;
        c.ur = 0;
        c.first_dword = d;
        c.dwords = chunk_end - d;
        c.remaining = last - d;
        c.lower_address = d % 32;
        r.chunks.push_back(c);
        d = chunk_end;
      end
      if (outstanding.exists(request_key(requester_id, tag)))
        fail($sformatf("bench: tag %0d of requester %04h reused while outstanding", tag, requester_id));
      outstanding[request_key(requester_id, tag)] = r;
    endfunction

    function void add_ur(longint t, bit [15:0] requester_id, bit [9:0] tag, int lower_address);
      read_request r = new();
      chunk_expect c = new();
      r.serial = request_serial++;
      r.accept_time = t;
      r.requester_id = requester_id;
      r.tag = tag;
      r.strict = 0;
      c.ur = 1;
      c.first_dword = 0;
      c.dwords = 0;
      c.remaining = 1;
      c.lower_address = lower_address;
      r.chunks.push_back(c);
      count_ur++;
      if (outstanding.exists(request_key(requester_id, tag)))
        fail($sformatf("bench: tag %0d of requester %04h reused while outstanding", tag, requester_id));
      outstanding[request_key(requester_id, tag)] = r;
    endfunction

    function void cq_write(longint t, int address, int length, bit [255:0] data [$], bit [7:0] keep [$]);
      int first_word = address / 8;
      int words = (address + length - 1) / 8 - first_word + 1;
      int fault_beat;
      bit dropped = 0;
      if (address < CQ_DWORD || address >= UNMAPPED_DWORD) begin
        count_write_drop++;
        return;
      end
      if (address % 4 != 0 || length % 4 != 0 || address + length > UNMAPPED_DWORD) begin
        count_cqe_drop++;
        return;
      end

      // dropped from the faulty beat on
      fault_beat = data.size() > words ? words : data.size();
      if (data.size() < words) fault_beat = data.size() - 1;
      for (int i = 0; i < length / 4; i++) begin
        int d = address + 4 * i;
        int beat = d / 8 - first_word;
        if (beat < data.size() && beat < fault_beat && keep[beat][d % 8 +: 4] != 4'hF) fault_beat = beat;
      end
      if (fault_beat < data.size() || data.size() != words) dropped = 1;

      for (int i = 0; i < length / 4; i++) begin
        int d = address + 4 * i;
        int beat = d / 8 - first_word;
        int index = (d - CQ_DWORD) / 4;
        if (beat >= fault_beat) continue;
        if (!queue_enable[index / 32]) begin
          dropped = 1;
        end else begin
          bit [127:0] entry = data[beat][(d % 8) * 32 +: 128];
          cq_mem[index] = entry;
          if (entry[111] && slot_owner[entry[110:104]] == index / 32 && slot_release_written[entry[110:104]] == NEVER)
            slot_release_written[entry[110:104]] = t;
        end
      end
      if (dropped) count_cqe_drop++;
    endfunction

    // memory image

    function int unit_of(int dword, output int offset);
      if (dword < PRP_DWORD) begin
        offset = dword % 16;
        return dword / 16;
      end
      offset = (dword - PRP_DWORD) % 32;
      return SQ_UNITS + (dword - PRP_DWORD) / 32;
    endfunction

    // a version may have been in memory at some time in [first, last]
    function bit version_alive(int unit, int index, longint first, longint last);
      version_chain h = history[unit];
      unit_version v = h.items[index];
      if (!v.complete || v.start > last) return 0;
      for (int k = index + 1; k < h.items.size(); k++)
        if (h.items[k].commit <= first) return 0;
      return 1;
    endfunction

    function bit dword_matches(int unit, unit_version v, int offset, bit [31:0] value);
      if (v.written[offset]) begin
        if (v.slot_open && offset == 0) return v.data[0][31] == value[31] && v.data[0][23:0] == value[23:0];
        if (v.slot_open && (offset == 8 || offset == 9)) return 1;
        return v.data[offset] == value;
      end
      if (orig_known[unit][offset]) return orig[unit][offset] == value;
      return 1;
    endfunction

    function void learn(int unit, unit_version v, int offset, bit [31:0] value);
      if (!v.written[offset] && !orig_known[unit][offset]) begin
        orig[unit][offset] = value;
        orig_known[unit][offset] = 1;
      end
    endfunction

    function bit another_version_matches(read_request r, longint t, int unit, int skip, int offsets [$], bit [31:0] values [$]);
      version_chain h = history[unit];
      for (int k = 0; k < h.items.size(); k++) begin
        bit ok = 1;
        if (k == skip || h.items[k].slot_open || !version_alive(unit, k, r.accept_time, t)) continue;
        foreach (offsets[i])
          if (!dword_matches(unit, h.items[k], offsets[i], values[i])) ok = 0;
        if (ok) return 1;
      end
      return 0;
    endfunction

    // the data of one chunk, for the dwords of one unit, must equal one version of it
    function bit check_unit(read_request r, longint t, int unit, int offsets [$], bit [31:0] values [$], output string why);
      version_chain h = history[unit];
      int n = h.items.size();
      int latest = -1;
      string slot_reason = "";
      for (int k = n - 1; k >= 0; k--)
        if (h.items[k].complete && h.items[k].start <= t) begin
          latest = k;
          break;
        end
      for (int k = n - 1; k >= 0; k--) begin
        unit_version v = h.items[k];
        bit ok = 1;
        if (!version_alive(unit, k, r.accept_time, t)) continue;
        if (r.strict && k != latest) continue;
        foreach (offsets[i])
          if (!dword_matches(unit, v, offsets[i], values[i])) ok = 0;
        if (!ok) continue;
        if (v.slot_open) begin
          string reason;
          int slot = slot_named(v, offsets, values, reason);
          if (slot == -2) begin
            slot_reason = reason;
            continue;
          end
          // an older entry that the read may also have seen leaves the slot unknown
          if (slot >= 0 && !another_version_matches(r, t, unit, k, offsets, values) &&
              !bind_slot(commands_by_id(v.command), slot, t, why))
            return 0;
        end
        foreach (offsets[i]) learn(unit, v, offsets[i], values[i]);
        return 1;
      end
      if (unit >= SQ_UNITS && try_bind_from_list(r, t, unit, offsets, values)) return 1;
      why = {slot_reason, slot_reason != "" ? "; " : "", describe_mismatch(unit, r, t, offsets, values)};
      return 0;
    endfunction

    function string describe_mismatch(int unit, read_request r, longint t, int offsets [$], bit [31:0] values [$]);
      string s;
      version_chain h = history[unit];
      if (unit < SQ_UNITS) s = $sformatf("SQ queue %0d entry %0d", unit / 32, unit % 32);
      else s = $sformatf("PRP slot %0d", unit - SQ_UNITS);
      s = {s, $sformatf(" (request at cycle %0d, checked at %0d) matches no version:", r.accept_time, t)};
      foreach (offsets[i]) begin
        unit_version v = latest_version(unit);
        string e;
        if (v.written[offsets[i]]) e = $sformatf("%08h", v.data[offsets[i]]);
        else if (orig_known[unit][offsets[i]]) e = $sformatf("%08h", orig[unit][offsets[i]]);
        else e = "????????";
        s = {s, $sformatf(" dw%0d=%08h(latest %s)", offsets[i], values[i], e)};
        if (i >= 15) break;
      end
      foreach (h.items[k]) begin
        unit_version v = h.items[k];
        s = {s, $sformatf("; version %0d start %0d commit %0d complete %0d open %0d command %0d dw0 %08h dw1 %08h",
                          k, v.start, v.commit, v.complete, v.slot_open, v.command, v.data[0], v.data[1])};
      end
      return s;
    endfunction

    // slot named by an SQE read back: -1 none, -2 not this command's SQE
    function int slot_named(unit_version v, int offsets [$], bit [31:0] values [$], output string why);
      command_record c = commands_by_id(v.command);
      int slot = slot_named_with(c, c.bar_base, offsets, values, why);
      foreach (c.bar_bases[i]) begin
        string other;
        if (slot != -2) break;
        if (c.bar_bases[i] == c.bar_base) continue;
        slot = slot_named_with(c, c.bar_bases[i], offsets, values, other);
        if (slot != -2) begin
          c.bar_base = c.bar_bases[i];
          why = "";
        end
      end
      return slot;
    endfunction

    function int slot_named_with(command_record c, bit [47:0] base, int offsets [$], bit [31:0] values [$],
                                 output string why);
      int slot = -1;
      bit [31:0] low = 0;
      bit [31:0] high = 0;
      bit have_low = 0;
      bit have_high = 0;
      why = "";
      foreach (offsets[i]) begin
        if (offsets[i] == 0) slot = values[i][30:24];
        if (offsets[i] == 8) begin low = values[i]; have_low = 1; end
        if (offsets[i] == 9) begin high = values[i]; have_high = 1; end
      end
      if (slot < 0 && have_low) begin
        bit [31:0] delta = low - {base[15:0], 16'h8000};
        if (delta[6:0] != 0 || delta >= 128 * 128) begin
          why = $sformatf("SQ queue %0d entry %0d: PRP entry 2 %08h is no slot address", c.queue, c.entry, low);
          return -2;
        end
        slot = delta / 128;
      end
      if (slot < 0) return -1;
      if (have_low && low != {base[15:0], 16'h0} + 32'h8000 + slot * 128) begin
        why = $sformatf("SQ queue %0d entry %0d: PRP entry 2 low %08h does not address slot %0d", c.queue, c.entry, low, slot);
        return -2;
      end
      if (have_high && high != base[47:16]) begin
        why = $sformatf("SQ queue %0d entry %0d: PRP entry 2 high %08h is not BAR_BASE_HI", c.queue, c.entry, high);
        return -2;
      end
      return slot;
    endfunction

    function command_record commands_by_id(int id);
      for (int i = commands.size() - 1; i >= 0; i--)
        if (commands[i].id == id) return commands[i];
      return null;
    endfunction

    function bit bind_slot(command_record c, int slot, longint t, output string why);
      unit_version previous;
      unit_version v;
      int unit = SQ_UNITS + slot;
      bit found = 0;
      foreach (unbound[i])
        if (unbound[i] == c) begin
          unbound.delete(i);
          found = 1;
          break;
        end
      if (!found) begin
        why = $sformatf("command %0d of queue %0d bound twice", c.id, c.queue);
        return 0;
      end
      c.slot = slot;
      c.sq_version.slot_open = 0;
      c.sq_version.data[0][30:24] = slot;
      {c.sq_version.data[9], c.sq_version.data[8]} = {c.bar_base, 16'h0} + 64'h8000 + slot * 128;
      c.sqe[0] = c.sq_version.data[0];
      c.sqe[8] = c.sq_version.data[8];
      c.sqe[9] = c.sq_version.data[9];
      // a command cut off by a reset or a disable owns nothing, and its list is already forgotten
      if (c.orphan) return 1;
      if (slot_release_written[slot] > c.last_time) begin
        if (slot_owner[slot] >= 0)
          why = $sformatf("queue %0d entry %0d was given PRP slot %0d, which queue %0d still owns",
                          c.queue, c.entry, slot, slot_owner[slot]);
        else
          why = $sformatf("queue %0d entry %0d was given PRP slot %0d before its release at cycle %0d",
                          c.queue, c.entry, slot, slot_release_time[slot]);
        return 0;
      end
      if (slot_owner[slot] >= 0) slot_released_early[slot] = slot_owner[slot];
      previous = latest_version(unit);
      if (previous.start > c.first_time) begin
        why = $sformatf("PRP slot %0d given to queue %0d entry %0d was rewritten since", slot, c.queue, c.entry);
        return 0;
      end
      v = new(c.first_time);
      v.command = c.id;
      v.complete = 1;
      v.commit = c.commit_time;
      for (int k = 0; k < 32; k++) begin
        v.data[k] = previous.data[k];
        v.written[k] = previous.written[k];
      end
      for (int k = 0; k < c.list_beats * 8; k++) begin
        v.data[k] = c.prp[k];
        v.written[k] = 1;
      end
      add_version(unit, v);
      slot_owner[slot] = c.queue;
      slot_command[slot] = c;
      slot_release_written[slot] = NEVER;
      return 1;
    endfunction

    // a PRP read that shows a list whose SQE has not been read yet
    function bit try_bind_from_list(read_request r, longint t, int unit, int offsets [$], bit [31:0] values [$]);
      int slot = unit - SQ_UNITS;
      unit_version previous = latest_version(unit);
      if (slot_owner[slot] >= 0) return 0;
      foreach (unbound[i]) begin
        command_record c = unbound[i];
        bit ok = 1;
        bit any = 0;
        string why;
        if (!c.complete || c.orphan || c.first_time > t || c.list_beats == 0) continue;
        foreach (offsets[j]) begin
          int k = offsets[j];
          bit [31:0] expected;
          if (k < c.list_beats * 8) begin
            any = 1;
            if (c.prp[k] != values[j]) ok = 0;
          end else if (previous.written[k]) begin
            if (previous.data[k] != values[j]) ok = 0;
          end else if (orig_known[unit][k] && orig[unit][k] != values[j]) ok = 0;
        end
        if (!ok || !any) continue;
        if (!bind_slot(c, slot, t, why)) begin
          fail(why);
          return 1;
        end
        foreach (offsets[j]) learn(unit, latest_version(unit), offsets[j], values[j]);
        return 1;
      end
      return 0;
    endfunction

    // one completion, every beat of it, checked against the oldest open chunk of its request
    function void check_completion(longint t, bit [49:0] header, bit [255:0] data [$], bit [7:0] keep [$],
                                   output int request_done, output int chunk_first_dword, output int chunk_dwords);
      bit [25:0] key = request_key(header[39:24], header[49:40]);
      read_request r;
      chunk_expect c;
      int words;
      request_done = 0;
      chunk_first_dword = 0;
      chunk_dwords = 0;
      if (!outstanding.exists(key)) begin
        fail($sformatf("pcie_cc: completion for requester %04h tag %0d, which has no open request",
                       header[39:24], header[49:40]));
        return;
      end
      r = outstanding[key];
      c = r.chunks[0];
      if (header[1] != c.ur || header[6:2] != c.lower_address[4:0] || header[17:7] != c.remaining[10:0] ||
          header[23:18] != c.dwords[5:0]) begin
        fail($sformatf("pcie_cc: requester %04h tag %0d header ur=%0d lower_address=%0d remaining=%0d dwords=%0d, expected ur=%0d lower_address=%0d remaining=%0d dwords=%0d",
                       header[39:24], header[49:40], header[1], header[6:2], header[17:7], header[23:18],
                       c.ur, c.lower_address, c.remaining, c.dwords));
        void'(r.chunks.pop_front());
        if (r.chunks.size() == 0) outstanding.delete(key);
        return;
      end
      chunk_first_dword = c.first_dword;
      chunk_dwords = c.dwords;
      if (c.ur) begin
        if (data.size() != 1 || keep[0] != 0)
          fail($sformatf("pcie_cc: UR completion for requester %04h tag %0d has %0d beats, keep %02h",
                         header[39:24], header[49:40], data.size(), keep[0]));
      end else begin
        words = (c.first_dword + c.dwords - 1) / 8 - c.first_dword / 8 + 1;
        if (data.size() != words) begin
          fail($sformatf("pcie_cc: completion for requester %04h tag %0d at dword %0h has %0d beats, expected %0d",
                         header[39:24], header[49:40], c.first_dword, data.size(), words));
        end else begin
          check_chunk_data(r, c, t, data, keep);
        end
      end
      void'(r.chunks.pop_front());
      if (r.chunks.size() == 0) begin
        outstanding.delete(key);
        request_done = 1;
      end
    endfunction

    function void check_chunk_data(read_request r, chunk_expect c, longint t, bit [255:0] data [$], bit [7:0] keep [$]);
      int last = c.first_dword + c.dwords;
      int first_word = c.first_dword / 8;
      int unit = -1;
      int offsets [$];
      bit [31:0] values [$];
      string why;
      for (int j = 0; j < data.size(); j++) begin
        bit [7:0] expected_keep = 0;
        for (int lane = 0; lane < 8; lane++) begin
          int d = (first_word + j) * 8 + lane;
          if (d >= c.first_dword && d < last) expected_keep[lane] = 1;
        end
        if (keep[j] != expected_keep)
          fail($sformatf("pcie_cc: requester %04h tag %0d beat %0d keep %02h, expected %02h",
                         r.requester_id, r.tag, j, keep[j], expected_keep));
      end
      for (int d = c.first_dword; d <= last; d++) begin
        int offset;
        int u = d < last ? unit_of(d, offset) : -1;
        if (u != unit && unit >= 0) begin
          if (!check_unit(r, t, unit, offsets, values, why))
            fail({$sformatf("pcie_cc: requester %04h tag %0d: ", r.requester_id, r.tag), why});
          offsets.delete();
          values.delete();
        end
        unit = u;
        if (d < last) begin
          offsets.push_back(offset);
          values.push_back(data[d / 8 - first_word][(d % 8) * 32 +: 32]);
        end
      end
    endfunction

    // the SQE and list words that a read can see, for a drive's own use
    function command_record command_at(int q, int entry);
      for (int i = commands.size() - 1; i >= 0; i--)
        if (commands[i].queue == q && commands[i].entry == entry) return commands[i];
      return null;
    endfunction

    // descriptors

    // queue of the waiting beat 0, or -1 when it can go on or be dropped
    function int waiting_without_room();
      int q = desc_waiting_beat[19:16];
      if (!desc_waiting || !queue_enable[q] || enable_write_open) return -1;
      if (queue_full_settled(q) || (desc_waiting_beat[20] && slots_free_settled() <= 0)) return q;
      return -1;
    endfunction

    // The builder cannot see room before the model does, so the first cycle with room bounds the
    // start of the waiting descriptor's writes from below.
    function void desc_wait_step(longint t);
      if (desc_waiting && desc_room_time == NEVER && waiting_without_room() < 0) desc_room_time = t;
    endfunction

    function void descriptor_beat(longint t, bit [255:0] data, bit last);
      int q;
      if (desc_beat_index == 1 && desc_waiting) begin
        // beat 1 is taken only once beat 0 has stopped waiting, so the checks for room apply now
        desc_waiting = 0;
        desc_beat_index = 0;
        q = desc_waiting_beat[19:16];
        if (!queue_enable[q] || (enable_write_open && !pending_enable[q])) begin
          desc_dropping = 1;
          desc_current = null;
          desc_beat_index = 1;
        end else begin
          desc_resuming = 1;
          descriptor_beat(desc_room_time == NEVER ? t : desc_room_time, desc_waiting_beat, 0);
          desc_resuming = 0;
        end
      end
      if (desc_beat_index == 0) begin
        q = data[19:16];
        desc_dropping = 0;
        desc_current = null;
        if (last) begin
          count_desc_error++;
          return;
        end
        if (!queue_enable[q]) begin
          desc_dropping = 1;
          desc_beat_index = 1;
          return;
        end
        if (!desc_resuming && (queue_full_settled(q) || (data[20] && slots_free_settled() <= 0))) begin
          desc_waiting = 1;
          desc_waiting_beat = data;
          desc_waiting_since = t;
          desc_room_time = NEVER;
          desc_beat_index = 1;
          return;
        end
        if (queue_full_settled(q))
          fail($sformatf("desc: descriptor for full queue %0d taken (tail %0d, head %0d)", q, sq_tail[q], sq_head[q]));
        if (data[20] && slots_free_settled() <= 0)
          fail("desc: descriptor with a list taken while no PRP slot is free");
        begin
          command_record c = new();
          unit_version v = new(t);
          c.id = next_command++;
          c.queue = q;
          c.entry = sq_tail[q];
          c.list = data[20];
          c.iop_tag = data[31:24];
          c.first_time = t;
          c.bar_base = bar_base;
          c.beats = 1;
          for (int k = 0; k < 8; k++) c.sqe[k] = data[32 * k +: 32];
          c.sqe[0][31:16] = {c.list, 7'h0, c.iop_tag};
          sq_tail[q] = (sq_tail[q] + 1) % 32;
          c.post_tail = sq_tail[q];
          v.command = c.id;
          c.sq_version = v;
          add_version(q * 32 + c.entry, v);
          commands.push_back(c);
          while (commands.size() > 1200) void'(commands.pop_front());
          begin
            command_list pending = uncommitted[q];
            pending.items.push_back(c);
          end
          if (c.list) unbound.push_back(c);
          desc_current = c;
        end
        desc_beat_index = 1;
        return;
      end
      if (desc_dropping || desc_current == null) begin
        if (last) begin
          if (desc_dropping) count_desc_error++;
          desc_beat_index = 0;
        end else begin
          desc_beat_index++;
        end
        return;
      end
      begin
        command_record c = desc_current;
        c.beats++;
        if (desc_beat_index == 1) begin
          for (int k = 0; k < 8; k++) c.sqe[8 + k] = data[32 * k +: 32];
          bar_bases_between(c.first_time, t + 1, c.bar_bases);
          if (c.list) begin
            {c.sqe[9], c.sqe[8]} = {c.bar_base, 16'h0} + 64'h8000;
            c.sq_version.slot_open = 1;
          end
          for (int k = 0; k < 16; k++) begin
            c.sq_version.data[k] = c.sqe[k];
            c.sq_version.written[k] = 1;
          end
          c.sq_version.complete = 1;
          c.sqe_known = 1;
          if (!c.list) c.complete = 1;
          if (last) begin
            c.complete = 1;
            if (c.list) count_desc_error++;
          end
        end else begin
          if (c.list && c.list_beats < 4) begin
            for (int k = 0; k < 8; k++) c.prp[c.list_beats * 8 + k] = data[32 * k +: 32];
            c.list_beats++;
            if (c.list_beats == 4) c.complete = 1;
          end
          if (last) begin
            c.complete = 1;
            if (!c.list || desc_beat_index > 5) count_desc_error++;
          end
        end
        if (c.complete && c.last_time == NEVER) c.last_time = t;
        if (last) desc_beat_index = 0;
        else desc_beat_index++;
      end
    endfunction

    // requester requests (doorbells)

    // queue and kind of a doorbell address, under the configuration in force when it was presented
    function int doorbell_queue(bit [63:0] address, longint presented, output bit cq);
      int q = -1;
      cq = 0;
      for (int k = 0; k < 16; k++) begin
        if (address == sq_doorbell[k]) begin q = k; cq = 0; end
        else if (address == sq_doorbell[k] + stride) begin q = k; cq = 1; end
        else if (write_open && address == pending_sq_doorbell[k]) begin q = k; cq = 0; end
        else if (write_open && address == pending_sq_doorbell[k] + pending_stride) begin q = k; cq = 1; end
        else if (presented <= config_change_time + 2 && address == previous_sq_doorbell[k]) begin q = k; cq = 0; end
        else if (presented <= config_change_time + 2 && address == previous_sq_doorbell[k] + previous_stride) begin
          q = k;
          cq = 1;
        end
      end
      return q;
    endfunction

    // presented: the cycle in which the beat first became valid
    function void doorbell(longint t, longint presented, bit [127:0] beat);
      bit [63:0] address = beat[63:0];
      int value = beat[95:64];
      int q = -1;
      bit cq = 0;
      if (address[1:0] != 0 || beat[127:96] != 0 || value > 31) begin
        fail($sformatf("pcie_rq: malformed doorbell %032h", beat));
        return;
      end
      q = doorbell_queue(address, presented, cq);
      if (q < 0) begin
        fail($sformatf("pcie_rq: doorbell to %016h, which is no queue's doorbell", address));
        return;
      end
      if (!queue_enable[q] && presented > disable_time[q] + 2) begin
        fail($sformatf("pcie_rq: %s doorbell of disabled queue %0d", cq ? "CQ head" : "SQ tail", q));
        return;
      end
      if (cq) begin
        // the monitor may ring for an entry it has read before the IOP takes the CQE
        int final_head;
        int released;
        int reachable = cq_forward_count[q] + pending_forwards(q, final_head, released);
        int count = cq_rung_count[q] + 1;
        while (count % 32 != value) count++;
        if (count > reachable) begin
          fail($sformatf("pcie_rq: CQ head doorbell of queue %0d carries %0d, which is no new head (head %0d, last rung %0d)",
                         q, value, cq_head[q], cq_rung_count[q] % 32));
          return;
        end
        cq_rung_count[q] = count;
      end else begin
        int found = -1;
        command_list pending = uncommitted[q];
        foreach (pending.items[i])
          if (pending.items[i].post_tail == value) found = i;
        if (found < 0) begin
          fail($sformatf("pcie_rq: SQ tail doorbell of queue %0d carries %0d, which is no new tail", q, value));
          return;
        end
        if (!pending.items[found].complete) begin
          fail($sformatf("pcie_rq: SQ tail doorbell of queue %0d (tail %0d) sent before its descriptor was taken whole",
                         q, value));
        end
        for (int i = 0; i <= found; i++) begin
          command_record c = pending.items.pop_front();
          c.committed = 1;
          c.commit_time = t;
          c.sq_version.commit = t;
          if (c.slot >= 0) begin
            version_chain h = history[SQ_UNITS + c.slot];
            foreach (h.items[k])
              if (h.items[k].command == c.id) h.items[k].commit = t;
          end
        end
      end
    endfunction

    function bit doorbells_settled();
      for (int q = 0; q < 16; q++)
        if (queue_enable[q] && (uncommitted[q].items.size() != 0 || cq_rung_count[q] != cq_forward_count[q])) return 0;
      return 1;
    endfunction

    // what must hold once every stream has drained
    function void check_quiet();
      for (int q = 0; q < 16; q++) begin
        int final_head;
        int released;
        if (!queue_enable[q]) continue;
        if (pending_forwards(q, final_head, released) != 0)
          fail($sformatf("cqe: queue %0d still holds a CQE with the expected phase at head %0d", q, cq_head[q]));
        if (uncommitted[q].items.size() != 0)
          fail($sformatf("pcie_rq: queue %0d tail %0d never rung", q, sq_tail[q]));
        if (cq_rung_count[q] != cq_forward_count[q])
          fail($sformatf("pcie_rq: queue %0d CQ head %0d never rung", q, cq_head[q]));
      end
      foreach (outstanding[key])
        fail($sformatf("pcie_cc: request of requester %04h tag %0d (cycle %0d) never completed",
                       outstanding[key].requester_id, outstanding[key].tag, outstanding[key].accept_time));
    endfunction

  endclass

endpackage
