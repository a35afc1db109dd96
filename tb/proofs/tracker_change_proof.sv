module tracker_change_proof #(
  parameter int TRACKER_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  alloc_valid,
  input  logic                                  alloc_link,
  input  logic                                  alloc_ur,
  input  logic                                  alloc_prp,
  input  logic                                  alloc_tail,
  input  logic [9:0]                            alloc_word,
  input  logic [1:0]                            alloc_last_slot,
  input  logic [4:0]                            alloc_lower_address,
  input  logic [2:0]                            alloc_end_lane,
  input  logic [10:0]                           alloc_remaining,
  input  logic [5:0]                            alloc_dwords,
  input  logic [15:0]                           alloc_requester_id,
  input  logic [9:0]                            alloc_tag,
  input  logic                                  rest_take,
  input  logic                                  grant_valid,
  input  logic [$clog2(TRACKER_DEPTH)-1:0]      grant_entry,
  input  logic [1:0]                            grant_slot,
  input  logic [TRACKER_DEPTH-1:0]              hazard,
  input  logic [TRACKER_DEPTH-1:0]              blocked,
  input  logic [TRACKER_DEPTH*4-1:0]            land_slot,
  input  logic [255:0]                          land_data,
  input  logic [TRACKER_DEPTH-1:0]              pick,
  input  logic [TRACKER_DEPTH-1:0]              finish
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = TRACKER_DEPTH * 4;

  // functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  // at most one beat granted, as the read responder's grant is one-hot
  logic [DEPTH-1:0] grant;
  logic [SLOTS-1:0] grant_beat;

  always_comb begin
    grant = '0;
    grant_beat = '0;
    if (grant_valid && grant_entry < DEPTH) begin
      grant[grant_entry] = 1'b1;
      grant_beat[grant_entry * 4 + grant_slot] = 1'b1;
    end
  end

  logic                         frozen_free_any;
  logic                         frozen_free_any_next;
  logic                         frozen_split_abort;
  logic                         frozen_rest_valid;
  logic                         frozen_rest_valid_next;
  logic                         frozen_rest_prp;
  logic [7:0]                   frozen_rest_block;
  logic [10:0]                  frozen_rest_remaining;
  logic [5:0]                   frozen_rest_dwords;
  logic [15:0]                  frozen_rest_requester_id;
  logic [9:0]                   frozen_rest_tag;
  logic [DEPTH-1:0]             frozen_entry_active;
  logic [DEPTH-1:0]             frozen_entry_prp;
  logic [DEPTH-1:0][7:0]        frozen_entry_block;
  logic [DEPTH-1:0][3:0]        frozen_entry_granted;
  logic [DEPTH-1:0][DEPTH-1:0]  frozen_entry_older;
  logic [DEPTH-1:0]             frozen_kill;
  logic [DEPTH-1:0]             frozen_entry_pickable;
  logic [SLOTS-1:0][3:0]        frozen_slot_age;
  logic [DEPTH-1:0]             frozen_entry_ur;
  logic [DEPTH-1:0][1:0]        frozen_entry_start_slot;
  logic [DEPTH-1:0][1:0]        frozen_entry_last_slot;
  logic [DEPTH-1:0][4:0]        frozen_entry_lower_address;
  logic [DEPTH-1:0][2:0]        frozen_entry_end_lane;
  logic [DEPTH-1:0][10:0]       frozen_entry_remaining;
  logic [DEPTH-1:0][5:0]        frozen_entry_dwords;
  logic [DEPTH-1:0][15:0]       frozen_entry_requester_id;
  logic [DEPTH-1:0][9:0]        frozen_entry_tag;
  logic [SLOTS-1:0][255:0]      frozen_buffer;
  logic [SLOTS-1:0]             frozen_landed;
  logic [4:0]                   frozen_free_entries;

  nqe_tracker_frozen #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_frozen_tracker (
    .free_any            (frozen_free_any),
    .free_any_next       (frozen_free_any_next),
    .split_abort         (frozen_split_abort),
    .rest_valid          (frozen_rest_valid),
    .rest_valid_next     (frozen_rest_valid_next),
    .rest_prp            (frozen_rest_prp),
    .rest_block          (frozen_rest_block),
    .rest_remaining      (frozen_rest_remaining),
    .rest_dwords         (frozen_rest_dwords),
    .rest_requester_id   (frozen_rest_requester_id),
    .rest_tag            (frozen_rest_tag),
    .entry_active        (frozen_entry_active),
    .entry_prp           (frozen_entry_prp),
    .entry_block         (frozen_entry_block),
    .entry_granted       (frozen_entry_granted),
    .entry_older         (frozen_entry_older),
    .kill                (frozen_kill),
    .entry_pickable      (frozen_entry_pickable),
    .slot_age            (frozen_slot_age),
    .entry_ur            (frozen_entry_ur),
    .entry_start_slot    (frozen_entry_start_slot),
    .entry_last_slot     (frozen_entry_last_slot),
    .entry_lower_address (frozen_entry_lower_address),
    .entry_end_lane      (frozen_entry_end_lane),
    .entry_remaining     (frozen_entry_remaining),
    .entry_dwords        (frozen_entry_dwords),
    .entry_requester_id  (frozen_entry_requester_id),
    .entry_tag           (frozen_entry_tag),
    .buffer              (frozen_buffer),
    .landed              (frozen_landed),
    .free_entries        (frozen_free_entries),
    .*
  );

  logic                         free_any;
  logic                         free_any_next;
  logic                         split_abort;
  logic                         rest_valid;
  logic                         rest_valid_next;
  logic                         rest_prp;
  logic [7:0]                   rest_block;
  logic [10:0]                  rest_remaining;
  logic [5:0]                   rest_dwords;
  logic [15:0]                  rest_requester_id;
  logic [9:0]                   rest_tag;
  logic [DEPTH-1:0]             alloc_entry;
  logic [DEPTH-1:0]             entry_active;
  logic [DEPTH-1:0]             entry_prp;
  logic [DEPTH-1:0][7:0]        entry_block;
  logic [DEPTH-1:0][3:0]        entry_beats;
  logic [DEPTH-1:0][3:0]        entry_granted;
  logic [DEPTH-1:0][DEPTH-1:0]  entry_older;
  logic [DEPTH-1:0]             kill;
  logic [DEPTH-1:0]             entry_pickable;
  logic [SLOTS-1:0][3:0]        slot_age;
  logic [DEPTH-1:0]             entry_ur;
  logic [DEPTH-1:0][1:0]        entry_start_slot;
  logic [DEPTH-1:0][1:0]        entry_last_slot;
  logic [DEPTH-1:0][4:0]        entry_lower_address;
  logic [DEPTH-1:0][2:0]        entry_end_lane;
  logic [DEPTH-1:0][10:0]       entry_remaining;
  logic [DEPTH-1:0][5:0]        entry_dwords;
  logic [DEPTH-1:0][15:0]       entry_requester_id;
  logic [DEPTH-1:0][9:0]        entry_tag;
  logic [SLOTS-1:0][255:0]      buffer;
  logic [SLOTS-1:0]             landed;
  logic [4:0]                   free_entries;

  nqe_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .*
  );

  // the beat mask is the frozen header's first and last slot, and the allocated entry is
  // the one whose header is written
  logic [DEPTH-1:0][3:0] frozen_beats;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        frozen_beats[e][b] = (2'(b) >= frozen_entry_start_slot[e]) && (2'(b) <= frozen_entry_last_slot[e]);
      end
    end
  end

  always_comb begin
    assert (entry_beats == frozen_beats);
    assert (alloc_entry == (u_frozen_tracker.free_pick & {DEPTH{alloc_valid}}));
    assert (free_any == frozen_free_any);
    assert (free_any_next == frozen_free_any_next);
    assert (split_abort == frozen_split_abort);
    assert (rest_valid == frozen_rest_valid);
    assert (rest_valid_next == frozen_rest_valid_next);
    assert (rest_prp == frozen_rest_prp);
    assert (rest_block == frozen_rest_block);
    assert (rest_remaining == frozen_rest_remaining);
    assert (rest_dwords == frozen_rest_dwords);
    assert (rest_requester_id == frozen_rest_requester_id);
    assert (rest_tag == frozen_rest_tag);
    assert (entry_active == frozen_entry_active);
    assert (entry_prp == frozen_entry_prp);
    assert (entry_block == frozen_entry_block);
    assert (entry_granted == frozen_entry_granted);
    assert (entry_older == frozen_entry_older);
    assert (kill == frozen_kill);
    assert (entry_pickable == frozen_entry_pickable);
    assert (slot_age == frozen_slot_age);
    assert (entry_ur == frozen_entry_ur);
    assert (entry_start_slot == frozen_entry_start_slot);
    assert (entry_last_slot == frozen_entry_last_slot);
    assert (entry_lower_address == frozen_entry_lower_address);
    assert (entry_end_lane == frozen_entry_end_lane);
    assert (entry_remaining == frozen_entry_remaining);
    assert (entry_dwords == frozen_entry_dwords);
    assert (entry_requester_id == frozen_entry_requester_id);
    assert (entry_tag == frozen_entry_tag);
    assert (buffer == frozen_buffer);
    assert (landed == frozen_landed);
    assert (free_entries == frozen_free_entries);
  end

endmodule
