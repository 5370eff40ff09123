module rdm_bank_arbiter
  import rdm_pkg::*;
#(
  parameter int BUFFER_DEPTH = 3
) (
  // decoder, never refused
  input  logic [BANKS-1:0] dec_busy,
  input  logic [5:0] dec_line,

  // oldest write-buffer entry
  input  logic buffer_valid,
  input  logic [1:0] buffer_bank,
  input  logic [5:0] buffer_line,

  // write-buffer entries and the registered data select of each edge
  input  logic [WORD_BITS-1:0] entry_data [BUFFER_DEPTH],
  input  logic [1:0][BUFFER_DEPTH-1:0] side_entry,
  input  logic [1:0] side_write,

  // write stage of the pipeline
  input  logic write_valid,
  input  logic write_blocked,
  input  logic [1:0] write_bank,
  input  logic [5:0] write_line,
  input  logic [WORD_BITS-1:0] write_data_west,
  input  logic [WORD_BITS-1:0] write_data_east,

  // read stage of the pipeline
  input  logic read_request,
  input  logic [1:0] read_bank,
  input  logic [5:0] read_line,
  input  logic [2:0] pending,

  output logic buffer_retire,
  output logic write_direct,
  output logic read_grant,

  output logic [BANKS-1:0] ram_enable,
  output logic [BANKS-1:0] ram_write,
  output logic [BANKS-1:0][5:0] ram_line,
  output logic [BANKS-1:0][WORD_BITS-1:0] ram_write_data
);

  logic [BANKS-1:0] buffer_selected;
  logic [BANKS-1:0] write_selected;
  logic [BANKS-1:0] read_selected;
  logic [BANKS-1:0][5:0] engine_line;
  logic [1:0][WORD_BITS-1:0] side_data;
  logic room;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      buffer_selected[bank] = buffer_valid && (buffer_bank == 2'(bank));
      write_selected[bank] = write_valid && !write_blocked && (write_bank == 2'(bank));
      read_selected[bank] = read_request && (read_bank == 2'(bank));
    end
  end

  // engine priority: buffered write, then pipeline write, then read
  assign buffer_retire = buffer_valid && !dec_busy[buffer_bank];
  assign write_direct = write_valid && !write_blocked && !dec_busy[write_bank];

  // a read needs a free buffer entry for its own write, and the decoder's
  // decisions enter after the count compare
  always_comb begin
    room = pending < 3'(BUFFER_DEPTH);
    if (pending == 3'(BUFFER_DEPTH) && (buffer_retire || write_direct)) begin
      room = 1'b1;
    end
    if (pending == 3'(BUFFER_DEPTH + 1) && buffer_retire && write_direct) begin
      room = 1'b1;
    end
  end

  assign read_grant = read_request && room && !dec_busy[read_bank] && !buffer_selected[read_bank] && !write_selected[read_bank];

  // engine address is settled from registers, the decoder's overrides it last
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (buffer_selected[bank]) begin
        engine_line[bank] = buffer_line;
      end else if (write_selected[bank]) begin
        engine_line[bank] = write_line;
      end else begin
        engine_line[bank] = read_line;
      end
      ram_line[bank] = dec_busy[bank] ? dec_line : engine_line[bank];
      ram_write[bank] = !dec_busy[bank] && (buffer_selected[bank] || write_selected[bank]);
      ram_enable[bank] = dec_busy[bank] || buffer_selected[bank] || write_selected[bank] || (read_selected[bank] && read_grant);
    end
  end

  // banks 0 and 2 stand on the west edge, 1 and 3 on the east edge, with one data mux per edge
  always_comb begin
    side_data[0] = write_data_west & {WORD_BITS{side_write[0]}};
    side_data[1] = write_data_east & {WORD_BITS{side_write[1]}};
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        side_data[side] = side_data[side] | (entry_data[entry] & {WORD_BITS{side_entry[side][entry]}});
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ram_write_data[bank] = side_data[bank % 2];
    end
  end

endmodule
