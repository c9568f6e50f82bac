module rodna_header_store (
  input  logic        clk,
  input  logic        rst_n,

  output logic [4:0]  alloc_slot,
  output logic        space,
  output logic [5:0]  occupied,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        commit,
  input  logic        release_slot,

  input  logic        fetch_wr_en,
  output logic        fetch_wr_grant,
  input  logic [7:0]  fetch_wr_addr,
  input  logic [31:0] fetch_wr_data,
  input  logic        fetch_rd_en,
  output logic        fetch_rd_grant,
  input  logic [7:0]  fetch_rd_addr,
  input  logic        seq_rd_en,
  output logic        seq_rd_grant,
  input  logic [7:0]  seq_rd_addr,
  output logic [31:0] rd_data,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  logic [5:0] used;

  // slot accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      used <= '0;
    end else begin
      if (commit) begin
        alloc_slot <= alloc_slot + 5'd1;
      end
      used <= used + {5'd0, commit} - {5'd0, release_slot};
      no_overflow: assert (!(commit && used[5]));
    end
  end

  assign space = !used[5];
  assign occupied = used;

  // intake writes first, then fetch writes, then reads
  assign fetch_wr_grant = fetch_wr_en && !wr_en;
  assign fetch_rd_grant = fetch_rd_en && !wr_en && !fetch_wr_en;
  assign seq_rd_grant = seq_rd_en && !wr_en && !fetch_wr_en && !fetch_rd_en;

  always_comb begin
    mem_wen = wr_en || fetch_wr_en;
    mem_ren = !mem_wen && (fetch_rd_en || seq_rd_en);
    mem_men = mem_wen || mem_ren;
    mem_din = {32'd0, wr_en ? wr_data : fetch_wr_data};
    if (wr_en) begin
      mem_addr = wr_addr;
    end else if (fetch_wr_en) begin
      mem_addr = fetch_wr_addr;
    end else if (fetch_rd_en) begin
      mem_addr = fetch_rd_addr;
    end else begin
      mem_addr = seq_rd_addr;
    end
  end

  logic unused_dout;

  assign unused_dout = ^mem_dout[63:32];

  // read capture beside the macro
  always_ff @(posedge clk) begin
    rd_data <= mem_dout[31:0];
  end

endmodule
