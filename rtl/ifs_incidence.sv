// Incidence table of the tile ports, with the map from each link to its two ends.
module ifs_incidence (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  inc_we,
  input  logic [6:0]            inc_index,
  input  logic [6:0]            inc_wdata,
  output logic [6:0]            inc_rdata,
  output logic                  inc_refuse,
  output logic [127:0]          entry_valid,
  output logic [127:0][4:0]     entry_link,
  output logic [127:0]          entry_negative,
  output logic [31:0][1:0]      end_valid,
  output logic [31:0][1:0][6:0] end_index
);

  // ENTRIES

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid    <= '0;
      entry_link     <= '0;
      entry_negative <= '0;
    end else if (inc_we) begin
      entry_valid[inc_index]    <= inc_wdata[0];
      entry_link[inc_index]     <= inc_wdata[5:1];
      entry_negative[inc_index] <= inc_wdata[6];
    end
  end

  assign inc_rdata = {entry_negative[inc_index], entry_link[inc_index], entry_valid[inc_index]};

  // THIRD END CHECK

  logic       new_valid;
  logic [4:0] new_link;
  logic       old_valid;
  logic [4:0] old_link;
  logic [1:0] other_end;

  assign new_valid = inc_wdata[0];
  assign new_link  = inc_wdata[5:1];
  assign old_valid = entry_valid[inc_index];
  assign old_link  = entry_link[inc_index];

  always_comb begin
    for (int e = 0; e < 2; e++)
      other_end[e] = end_valid[new_link][e] & (end_index[new_link][e] != inc_index);
  end

  assign inc_refuse = new_valid & (&other_end);

  // REVERSE MAP

  // A write takes the entry off its old link and puts it on its new one in
  // order of index. Both links are worked out once and then written back, so
  // the compares are not repeated for every link. End 1 is valid only while
  // end 0 is.
  logic [1:0]      removed_valid;
  logic [1:0][6:0] removed_index;
  logic            base_valid;
  logic [1:0][6:0] base_index;
  logic [1:0]      inserted_valid;
  logic [1:0][6:0] inserted_index;

  always_comb begin
    removed_valid = end_valid[old_link];
    removed_index = end_index[old_link];
    if (end_index[old_link][0] == inc_index) begin
      removed_valid[0] = end_valid[old_link][1];
      removed_index[0] = end_index[old_link][1];
    end
    removed_valid[1] = 1'b0;
  end

  always_comb begin
    if (old_valid && old_link == new_link) begin
      base_valid = removed_valid[0];
      base_index = removed_index;
    end else begin
      base_valid = end_valid[new_link][0];
      base_index = end_index[new_link];
    end

    inserted_valid = {base_valid, 1'b1};
    if (!base_valid)
      inserted_index = {base_index[1], inc_index};
    else if (inc_index < base_index[0])
      inserted_index = {base_index[0], inc_index};
    else
      inserted_index = {inc_index, base_index[0]};
  end

  logic [31:0][1:0]      end_valid_next;
  logic [31:0][1:0][6:0] end_index_next;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (new_valid && new_link == 5'(k)) begin
        end_valid_next[k] = inserted_valid;
        end_index_next[k] = inserted_index;
      end else if (old_valid && old_link == 5'(k)) begin
        end_valid_next[k] = removed_valid;
        end_index_next[k] = removed_index;
      end else begin
        end_valid_next[k] = end_valid[k];
        end_index_next[k] = end_index[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= '0;
      end_index <= '0;
    end else if (inc_we) begin
      end_valid <= end_valid_next;
      end_index <= end_index_next;
    end
  end

endmodule
