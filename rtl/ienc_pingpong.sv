// ============================================================================
// ienc_pingpong.sv
// Two-bank macroblock buffer between pipeline stages
// ============================================================================
module ienc_pingpong #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // writer side
  output logic                 wr_ready,
  input  logic                 wr_en,
  input  logic [6:0]           wr_addr,
  input  logic [63:0]          wr_data,
  input  logic                 wr_done,
  input  logic [TAG_WIDTH-1:0] wr_tag,

  // reader side
  output logic                 rd_valid,
  output logic [TAG_WIDTH-1:0] rd_tag,
  input  logic                 rd_en,
  input  logic [6:0]           rd_addr,
  output logic [63:0]          rd_data,
  output logic [127:0]         rd_nonzero,
  input  logic                 rd_release,
  input  logic                 rd_keep,

  // second reader of a kept bank
  input  logic                 kept_rd_en,
  input  logic [6:0]           kept_rd_addr,
  output logic [63:0]          kept_rd_data,
  input  logic                 kept_release
);

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------
  logic [1:0]           bank_valid;
  logic [1:0]           bank_kept;
  logic                 write_bank;
  logic                 read_bank;
  logic                 kept_bank;
  logic                 older_kept;
  logic                 tag_select;
  logic                 flag_select;
  logic [TAG_WIDTH-1:0] bank_tag_0;
  logic [TAG_WIDTH-1:0] bank_tag_1;

  // The tag and flag selects are copies of read_bank, each toggled on its own,
  // because one select drove about 400 loads across the die (run 12).
  //
  // A release with rd_keep passes the bank to the second reader instead of
  // the writer. Kept banks are read in the order they were kept.
  assign older_kept = bank_kept[~read_bank] & ~kept_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid  <= 2'b00;
      bank_kept   <= 2'b00;
      write_bank  <= 1'b0;
      read_bank   <= 1'b0;
      tag_select  <= 1'b0;
      flag_select <= 1'b0;
      kept_bank   <= 1'b0;
    end else begin
      if (wr_done) begin
        bank_valid[write_bank] <= 1'b1;
        write_bank             <= ~write_bank;
      end

      if (rd_release) begin
        bank_valid[read_bank] <= 1'b0;
        bank_kept[read_bank]  <= rd_keep;
        read_bank             <= ~read_bank;
        tag_select            <= ~tag_select;
        flag_select           <= ~flag_select;
      end

      if (kept_release) begin
        bank_kept[kept_bank] <= 1'b0;
      end

      if (rd_release && rd_keep && !older_kept) begin
        kept_bank <= read_bank;
      end else if (kept_release) begin
        kept_bank <= ~kept_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_done && !write_bank) begin
      bank_tag_0 <= wr_tag;
    end
    if (wr_done && write_bank) begin
      bank_tag_1 <= wr_tag;
    end
  end

  assign wr_ready = ~bank_valid[write_bank] & ~bank_kept[write_bank];
  assign rd_valid = bank_valid[read_bank];
  assign rd_tag   = tag_select ? bank_tag_1 : bank_tag_0;

  // The writer only ever owns an empty bank, the reader a full one and the
  // second reader a kept one, so no two sides meet on one macro.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en | wr_done) | wr_ready);
      assert (!(rd_en | rd_release) | rd_valid);
      assert (!(kept_rd_en | kept_release) | bank_kept[kept_bank]);
      assert ((tag_select == read_bank) && (flag_select == read_bank));
    end
  end

  // --------------------------------------------------------------------------
  // Nonzero word flags
  // --------------------------------------------------------------------------
  // A flag follows the last value written to its word and clears when the
  // bank is released, so a word left unwritten reads as zero to the reader.
  logic [127:0] nonzero [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n || (rd_release && (read_bank == bank[0]))) begin
        nonzero[bank] <= '0;
      end else if (wr_en && (write_bank == bank[0])) begin
        nonzero[bank][wr_addr] <= (wr_data != 64'd0);
      end
    end
  end

  assign rd_nonzero = flag_select ? nonzero[1] : nonzero[0];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  bank_kept_read;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_read_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]     = wr_en & (write_bank == bank[0]);
      bank_kept_read[bank] = kept_rd_en & (kept_bank == bank[0]);
      bank_enable[bank]    = bank_write[bank] | bank_kept_read[bank] | (rd_en & (read_bank == bank[0]));
      if (bank_write[bank]) begin
        bank_address[bank] = wr_addr;
      end else if (bank_kept_read[bank]) begin
        bank_address[bank] = kept_rd_addr;
      end else begin
        bank_address[bank] = rd_addr;
      end
    end
  end

  ienc_sram_128x64 u_bank_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (wr_data),
    .read_data  (bank_read_data[0])
  );

  ienc_sram_128x64 u_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (wr_data),
    .read_data  (bank_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Read data select, two cycles behind the request
  // --------------------------------------------------------------------------
  logic read_bank_1;
  logic read_bank_2;
  logic kept_bank_1;
  logic kept_bank_2;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank_1 <= read_bank;
    end
    if (kept_rd_en) begin
      kept_bank_1 <= kept_bank;
    end
    read_bank_2 <= read_bank_1;
    kept_bank_2 <= kept_bank_1;
  end

  assign rd_data      = bank_read_data[read_bank_2];
  assign kept_rd_data = bank_read_data[kept_bank_2];

endmodule
