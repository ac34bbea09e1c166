package sru_pkg;

  // sizing, 16 unless the build sets SRU_RM_BANKS
`ifdef SRU_RM_BANKS
  parameter int RM_BANKS = `SRU_RM_BANKS;
`else
  parameter int RM_BANKS = 16;
`endif
  parameter int REMAP_BANKS = RM_BANKS / 2;
  parameter int RM_BANK_BITS = $clog2(RM_BANKS);
  parameter int REMAP_BANK_BITS = $clog2(REMAP_BANKS);
  parameter int MACRO_ROWS = 256;
  parameter int STACK = 16 / RM_BANKS;
  parameter int RM_SET_BITS = 12 - RM_BANK_BITS;
  parameter int REMAP_ROW_BITS = 11 - REMAP_BANK_BITS;
  parameter int ROW_BITS = 8 + $clog2(STACK);
  parameter int SRAM_WIDTH = 128;

  parameter int LOOKUP_PORTS = 4;
  parameter int SWEEP_PLACES = 8;
  parameter int WALK_FORCE_CYCLES = 64;

  // one walker for each macro of a remap bank
  parameter int WALKERS = REMAP_BANKS * STACK;
  parameter int WALK_ROW_BITS = REMAP_ROW_BITS - $clog2(STACK);

  // Reverse-map write-buffer entries. A third entry is built only with
  // stacked macros, where a build may set SRU_WB_ENTRIES to 2 or 3.
`ifdef SRU_WB_ENTRIES
  parameter int WB_ENTRIES = STACK == 2 ? `SRU_WB_ENTRIES : 2;
`else
  parameter int WB_ENTRIES = 2;
`endif
  parameter int WB_COUNT_W = $clog2(WB_ENTRIES + 1);

  // address formats
  parameter int ASID_W = 16;
  parameter int VPN_W = 36;
  parameter int LINE_W = 6;
  parameter int VA_LINE_W = VPN_W + LINE_W;
  parameter int PPN_W = 34;
  parameter int COUNT_W = 7;
  parameter int PAGE_LINES = 64;

  // port payloads, most significant field first
  parameter int LOOKUP_REQ_W = ASID_W + VA_LINE_W;
  parameter int LOOKUP_RSP_W = 1 + ASID_W + VA_LINE_W;
  parameter int REPLAY_W = 2 + ASID_W + VA_LINE_W;
  parameter int L2_REQ_W = ASID_W + VA_LINE_W + PPN_W;
  parameter int FILL_RSP_W = 1 + PPN_W;
  parameter int PROBE_RSP_W = 1 + ASID_W + VA_LINE_W;
  parameter int EVICT_REQ_W = COUNT_W + PPN_W;

  typedef logic [ASID_W-1:0] asid_t;
  typedef logic [VPN_W-1:0] vpn_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [PPN_W-1:0] ppn_t;
  typedef logic [COUNT_W-1:0] count_t;

  typedef struct packed {
    asid_t asid;
    vpn_t vpn;
    line_t line;
  } lookup_req_t;

  typedef struct packed {
    logic remapped;
    asid_t asid;
    vpn_t vpn;
    line_t line;
  } lookup_rsp_t;

  typedef enum logic [1:0] {
    REPLAY_NONE = 2'b00,
    REPLAY_CROSS_ASID = 2'b01,
    REPLAY_SAME_ASID = 2'b10
  } replay_kind_t;

  typedef struct packed {
    replay_kind_t kind;
    asid_t asid;
    vpn_t vpn;
    line_t line;
  } replay_t;

  typedef struct packed {
    asid_t asid;
    vpn_t vpn;
    line_t line;
    ppn_t ppn;
  } l2_req_t;

  typedef struct packed {
    logic victim;
    ppn_t ppn;
  } fill_rsp_t;

  typedef struct packed {
    logic synonym;
    asid_t asid;
    vpn_t vpn;
    line_t line;
  } probe_rsp_t;

  typedef struct packed {
    count_t lines;
    ppn_t ppn;
  } evict_req_t;

  // reverse-map slot: where a page's entry lives
  typedef struct packed {
    logic [RM_BANK_BITS-1:0] bank;
    logic [RM_SET_BITS-1:0] set;
    logic way;
  } rm_slot_t;

  typedef enum logic [1:0] {
    RM_FREE = 2'b00,
    RM_LIVE = 2'b01,
    RM_SWEEP = 2'b10
  } rm_state_t;

  typedef struct packed {
    rm_state_t state;
    logic has_remap;
    count_t count;
    ppn_t ppn;
    asid_t lead_asid;
    vpn_t lead_vpn;
  } rm_entry_t;

  typedef struct packed {
    logic valid;
    asid_t asid;
    vpn_t vpn;
    asid_t lead_asid;
    vpn_t lead_vpn;
    rm_slot_t slot;
  } remap_entry_t;

  typedef struct packed {
    asid_t asid;
    vpn_t vpn;
    asid_t lead_asid;
    vpn_t lead_vpn;
    rm_slot_t slot;
  } install_t;

  typedef struct packed {
    logic valid;
    ppn_t ppn;
    rm_slot_t slot;
  } sweep_place_t;

  // event counters, in register order
  typedef enum int {
    EV_LOOKUPS = 0,
    EV_REMAP_HITS = 1,
    EV_FILLS = 2,
    EV_FILL_VICTIMS = 3,
    EV_PROBES = 4,
    EV_SYNONYMS = 5,
    EV_INSTALLS_DROPPED = 6,
    EV_EVICTIONS = 7,
    EV_COUNT_ERRORS = 8,
    EV_SWEEPS_STARTED = 9,
    EV_SWEEPS_DONE = 10,
    EV_CONFLICT_STALLS = 11
  } event_t;

  parameter int EVENTS = 12;
  parameter int EVENT_INC_W = 4;

  parameter logic [31:0] SRU_ID = {16'h5352, 8'h01, 8'(RM_BANKS)};

  // bank and set of a physical page
  function automatic logic [RM_BANK_BITS-1:0] rm_bank_of(ppn_t ppn);
    return ppn[RM_BANK_BITS-1:0] ^ ppn[12 +: RM_BANK_BITS];
  endfunction

  function automatic logic [RM_SET_BITS-1:0] rm_set_of(ppn_t ppn);
    return ppn[11:RM_BANK_BITS];
  endfunction

  // remap index: fold of vpn and asid
  function automatic logic [10:0] remap_index_of(asid_t asid, vpn_t vpn);
    return vpn[10:0] ^ vpn[21:11] ^ vpn[32:22] ^ asid[10:0];
  endfunction

  function automatic logic [REMAP_BANK_BITS-1:0] remap_bank_of(asid_t asid, vpn_t vpn);
    logic [10:0] index;
    index = remap_index_of(asid, vpn);
    return index[REMAP_BANK_BITS-1:0];
  endfunction

  function automatic logic [REMAP_ROW_BITS-1:0] remap_row_of(asid_t asid, vpn_t vpn);
    logic [10:0] index;
    index = remap_index_of(asid, vpn);
    return index[10:REMAP_BANK_BITS];
  endfunction

endpackage
