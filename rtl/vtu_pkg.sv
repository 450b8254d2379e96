// Sizes, stored words and shared types of the translation unit.
package vtu_pkg;

  // SIZES
  localparam int BANKS   = 4;
  localparam int WAYS    = 4;
  localparam int SETS    = 128;
  localparam int ENTRIES = 16;
  localparam int SLOTS   = 8;
  localparam int MAX_PAGES = 64;

  localparam int VPN_W   = 36;
  localparam int PPN_W   = 36;
  localparam int VMID_W  = 16;
  localparam int ASID_W  = 16;
  localparam int SET_W   = 7;
  localparam int TAG_W   = 27;               // guest page bits 35:9
  localparam int ENTRY_W = 4;
  localparam int SLOT_W  = 3;
  localparam int PAGE_W  = 6;                // page index in an op
  localparam int PCOUNT_W = 7;               // page count, 1 to 64

  // FAULT CODES
  localparam logic [1:0] FAULT_NONE   = 2'd0;
  localparam logic [1:0] FAULT_GUEST  = 2'd1;
  localparam logic [1:0] FAULT_HOST   = 2'd2;
  localparam logic [1:0] FAULT_ACCESS = 2'd3;

  // INVALIDATION KINDS
  localparam logic [2:0] INV_ALL       = 3'd0;
  localparam logic [2:0] INV_VMID      = 3'd1;
  localparam logic [2:0] INV_ASID      = 3'd2;
  localparam logic [2:0] INV_ADDR      = 3'd3;
  localparam logic [2:0] INV_ASID_ADDR = 3'd4;

  // TABLE ENTRY BITS
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_U = 3;
  localparam int PTE_G = 4;
  localparam int PTE_L = 5;

  // MERGED PERMISSIONS
  typedef struct packed {
    logic guest_read;
    logic guest_write;
    logic guest_user;
    logic host_read;
    logic host_write;
  } perm_t;

  // TLB DATA WORD (low 45 bits of the data macro)
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    perm_t            perm;
    logic [3:0]       attr;
  } xlat_data_t;

  // TLB TAG WORD (low 63 bits of the tag macro)
  typedef struct packed {
    logic              valid;
    logic              global_page;
    logic [1:0]        size;                 // guest leaf: 0 4 KiB, 1 2 MiB, 2 1 GiB
    logic [VMID_W-1:0] vmid;
    logic [ASID_W-1:0] asid;
    logic [TAG_W-1:0]  tag;
  } tag_word_t;

  // BANK COMMANDS
  typedef enum logic [2:0] {
    CMD_IDLE        = 3'd0,
    CMD_LOOKUP      = 3'd1,
    CMD_FILL_READ   = 3'd2,
    CMD_FILL_WRITE  = 3'd3,
    CMD_SWEEP_READ  = 3'd4,
    CMD_SWEEP_WRITE = 3'd5,
    CMD_CLEAR       = 3'd6
  } bank_cmd_e;

  // OP AS HELD IN THE PENDING-VECTOR TABLE
  typedef struct packed {
    logic [7:0]  tag;
    logic [47:0] vaddr;
    logic [31:0] stride;
    logic [6:0]  count;
    logic [1:0]  esize;
    logic        store;
    logic        user;
  } op_t;

  // ONE LANE OF A TRANSLATION BEAT
  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [7:0]         tag;
    logic [PAGE_W-1:0]  page;
    logic [PPN_W-1:0]   ppn;
    logic [3:0]         attr;
    logic [1:0]         fault;
  } lane_xlat_t;

  // INVALIDATION OPERANDS
  typedef struct packed {
    logic [2:0]        kind;
    logic [VMID_W-1:0] vmid;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0]  vpn;
  } inv_t;

  // WALK RESULT
  typedef struct packed {
    xlat_data_t data;
    logic       global_page;
    logic [1:0] size;
    logic [1:0] fault;                       // walk fault, FAULT_NONE on success
  } walk_result_t;

  // PERMISSION CHECK OF ONE TRANSLATION
  function automatic logic [1:0] access_fault(perm_t perm, logic store, logic user);
    logic [1:0] fault;
    fault = FAULT_NONE;
    if (store && !perm.host_write) fault = FAULT_HOST;
    if (!store && !perm.host_read) fault = FAULT_HOST;
    if (store && !perm.guest_write) fault = FAULT_GUEST;
    if (!store && !perm.guest_read) fault = FAULT_GUEST;
    if (user && !perm.guest_user) fault = FAULT_GUEST;
    return fault;
  endfunction

endpackage
