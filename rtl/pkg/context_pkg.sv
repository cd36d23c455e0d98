// Stream context of variant B: stream table states, SDRAM slot layout and the state record.
package context_pkg;

  // STREAM TABLE
  typedef enum logic [2:0] {
    ST_IDLE, ST_ACTIVE, ST_SAVING, ST_SUSPENDED, ST_RESTORING, ST_FAILED
  } stream_state_t;

  typedef struct packed {
    stream_state_t state;
    logic [1:0]    engine;        // ACTIVE, SAVING and RESTORING
    logic          valid;         // the record in the slot is complete
    logic [12:0]   window_beats;  // of the saved window
  } stream_entry_t;

  // SLOT LAYOUT, IN 8-BYTE BEATS
  localparam int SLOT_SHIFT     = 13;      // 64 KB slots, slot s is the stream number
  localparam int RECORD_OFFSET  = 4096;    // the record sits 32 KB into the slot
  localparam int RUNS_PER_BEAT  = 5;
  localparam int LIT_RUN_BEATS  = 58;      // 286 literal/length runs at most
  localparam int DIST_RUN_BEATS = 6;       // 30 distance runs at most
  localparam int RUN_BEATS      = LIT_RUN_BEATS + DIST_RUN_BEATS;

  // DECODE CORE STATE AT A CUT
  localparam logic [3:0] BLOCK_HEADER     = 4'd0;  // a block header is next
  localparam logic [3:0] BLOCK_CL_LENGTHS = 4'd1;  // dynamic header, code length code lengths
  localparam logic [3:0] BLOCK_CL_SYMBOLS = 4'd2;  // dynamic header, code length symbols
  localparam logic [3:0] BLOCK_DYNAMIC    = 4'd3;
  localparam logic [3:0] BLOCK_FIXED      = 4'd4;
  localparam logic [3:0] BLOCK_STORED_LEN = 4'd5;  // LEN and NLEN of a stored block
  localparam logic [3:0] BLOCK_STORED     = 4'd6;
  localparam logic [3:0] BLOCK_TRAILER    = 4'd7;  // final block done, trailer bytes follow
  localparam logic [3:0] BLOCK_DONE       = 4'd8;

  typedef struct packed {
    logic [127:0] residue;          // unconsumed bits, the next one in bit 0
    logic [7:0]   residue_bits;
    logic [3:0]   block;
    logic         final_block;
    logic [15:0]  stored_left;
    logic [8:0]   pending_length;   // a committed LEN whose distance is not yet decoded
    logic         pending_distance; // the next lookup reads the distance table
    logic [8:0]   litlen_codes;     // HLIT + 257
    logic [5:0]   dist_codes;       // HDIST + 1
    logic [4:0]   cl_codes;         // HCLEN + 4
    logic [56:0]  cl_lengths;       // 3 bits a symbol, symbol 0 lowest
    logic [4:0]   cl_read;          // code length code lengths read so far
    logic [8:0]   lengths_done;     // code lengths decoded so far
    logic [3:0]   last_length;      // the length that code 16 repeats
    logic [8:0]   lit_runs;         // entries of the builder's run lists
    logic [5:0]   dist_runs;
    logic [1:0]   trailer_part;
    logic [63:0]  trailer;
    logic [15:0]  produced;         // stream output, saturated at 32,768
    logic [1:0]   wrapper;
    logic         fixed_cached;     // a table set holds the fixed code
  } decode_context_t;

  typedef struct packed {
    logic [1:0]   wrapper;
    logic         failed;
    logic         ended;
    logic [4:0]   header;           // wrapper header field being parsed
    logic [7:0]   header_byte;
    logic [3:0]   gzip_flags;
    logic [15:0]  header_left;
    logic         header_crc_live;
    logic [31:0]  crc;
    logic [31:0]  adler;
    logic [31:0]  stream_out;       // output bytes of the stream, the gzip length
  } framing_context_t;

  typedef struct packed {
    decode_context_t  decode;
    framing_context_t framing;
    logic [15:0]      window_fill;
  } engine_context_t;

  localparam int HEADER_BEATS = ($bits(engine_context_t) + 63) / 64;
  localparam int RECORD_BEATS = HEADER_BEATS + RUN_BEATS;

  // DECODE CORE CONTEXT PORT
  // The engine holds the core idle at a cut, reads its state and the
  // builder's run lists for a save, and for a restore loads the state and
  // replays the runs through the builder's own header and run inputs.
  typedef struct packed {
    logic            hold;
    logic            load;           // pulse, takes state
    decode_context_t state;
    logic [9:0]      run_address;    // literal/length runs from 0, distance runs from 512
    logic            header_start;   // HLIT and HDIST from state
    logic            run_valid;
    logic [3:0]      run_value;
    logic [7:0]      run_count;
    logic [8:0]      run_position;
    logic            build_dynamic;
    logic            build_fixed;
  } decode_ctx_request_t;

  typedef struct packed {
    decode_context_t state;
    logic [11:0]     run_data;       // {value, count}, a cycle after run_address
    logic            build_ready;    // pulse, the rebuilt tables are in use
  } decode_ctx_response_t;

  // BINDING ANSWERS
  localparam logic [1:0] BIND_WAIT  = 2'd0;  // the stream is being saved, try again later
  localparam logic [1:0] BIND_DRAIN = 2'd1;  // no context and no start, the jobs end with STREAM_FAILED
  localparam logic [1:0] BIND_TAKEN = 2'd2;  // the stream is bound to the engine

  // CONTEXT QUEUE
  typedef struct packed {
    logic       restore;
    logic [7:0] stream;
    logic [1:0] engine;
  } queue_entry_t;

endpackage
