// Only issuer on the partition request bus, for the register file, the BIST sequencer and
// the dump collector, in that order of priority. Each read reserves the cycle in which its
// answer will reach the response register, and a read whose cycle is taken waits. Nothing
// is issued from the cycle a strobe enters S2 until 16N+32 cycles later.
module olc_bus_master #(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic strobe,
  output logic blackout,
  input  logic apb_request,
  input  logic apb_write,
  input  logic [1:0] apb_part,
  input  logic [10:0] apb_address,
  input  logic [31:0] apb_wdata,
  output logic apb_issued,
  output logic apb_answer_valid,
  input  logic bist_request,
  input  logic bist_write,
  input  logic [1:0] bist_part,
  input  logic [10:0] bist_address,
  input  logic [31:0] bist_wdata,
  output logic bist_issued,
  output logic bist_answer_valid,
  input  logic collector_request,
  input  logic [1:0] collector_part,
  input  logic [10:0] collector_address,
  output logic collector_issued,
  output logic collector_answer_valid,
  output logic [31:0] answer_data,
  output logic req_valid,
  output logic req_write,
  output logic [1:0] req_part,
  output logic [10:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic rsp_valid,
  input  logic [31:0] rsp_data
);

  // Answer latency. A request sits in the req_* registers in cycle t. The partition's input
  // register captures it at the end of t, and the partition's rsp_out register holds the
  // answer in cycle t+4 (three cycles after the capture). Each hop u_part(p+1) to u_part3
  // adds one register, so u_part3 holds it in t+4+(3-p), and our response register in
  // t+8-p: 8 cycles for u_part0, 7, 6, and 5 for u_part3. Seen from the cycle in which the
  // issue is decided (t-1), the answer arrives RETURN_BASE-p cycles later.
  localparam int RETURN_BASE = 9;
  localparam int BLACKOUT_CYCLES = 16 * CHANNELS + 32;
  localparam int BLACKOUT_WIDTH = $clog2(BLACKOUT_CYCLES + 1);

  logic [BLACKOUT_WIDTH-1:0] blackout_count;

  // Reservations: bit k set means an answer reaches the response register k cycles from now
  logic [RETURN_BASE-1:0] reserved;
  logic [RETURN_BASE-1:0] reserved_apb;
  logic [RETURN_BASE-1:0] reserved_bist;

  logic apb_go;
  logic bist_go;
  logic collector_go;
  logic read_go;
  logic [1:0] go_part;
  logic [RETURN_BASE-1:0] new_slot;

  logic rsp_valid_q;
  logic [31:0] rsp_data_q;

  // The slot of u_part0 lies beyond every reservation made earlier, so it is always free
  function automatic logic slot_free(input logic [RETURN_BASE-1:0] slots, input logic [1:0] part);
    logic [RETURN_BASE:0] ahead;
    ahead = {1'b0, slots};
    slot_free = !ahead[RETURN_BASE - 32'(part)];
  endfunction

  // Blackout after each strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blackout_count <= '0;
    end else if (strobe) begin
      blackout_count <= BLACKOUT_WIDTH'(BLACKOUT_CYCLES);
    end else if (blackout_count != '0) begin
      blackout_count <= blackout_count - 1'b1;
    end
  end

  assign blackout = strobe || (blackout_count != '0);

  // Arbitration
  assign apb_go = apb_request
                  && !blackout
                  && (apb_write || slot_free(reserved, apb_part));
  assign bist_go = bist_request
                   && !apb_request
                   && !blackout
                   && (bist_write || slot_free(reserved, bist_part));
  assign collector_go = collector_request
                        && !apb_request
                        && !bist_request
                        && !blackout
                        && slot_free(reserved, collector_part);

  assign apb_issued = apb_go;
  assign bist_issued = bist_go;
  assign collector_issued = collector_go;

  assign read_go = (apb_go && !apb_write) || (bist_go && !bist_write) || collector_go;
  assign go_part = apb_go ? apb_part : (bist_go ? bist_part : collector_part);

  // Slot of a read issued now, as seen from the next cycle
  always_comb begin
    new_slot = '0;
    new_slot[RETURN_BASE - 1 - 32'(go_part)] = read_go;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      reserved_apb <= '0;
      reserved_bist <= '0;
    end else begin
      reserved <= (reserved >> 1) | new_slot;
      reserved_apb <= (reserved_apb >> 1) | (apb_go ? new_slot : '0);
      reserved_bist <= (reserved_bist >> 1) | (bist_go ? new_slot : '0);
    end
  end

  // Request bus registers, no logic after them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_part <= '0;
      req_addr <= '0;
    end else begin
      req_valid <= apb_go || bist_go || collector_go;
      if (apb_go) begin
        req_write <= apb_write;
        req_part <= apb_part;
        req_addr <= apb_address;
      end else if (bist_go) begin
        req_write <= bist_write;
        req_part <= bist_part;
        req_addr <= bist_address;
      end else if (collector_go) begin
        req_write <= 1'b0;
        req_part <= collector_part;
        req_addr <= collector_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apb_go) begin
      req_wdata <= apb_wdata;
    end else if (bist_go) begin
      req_wdata <= bist_wdata;
    end
  end

  // Response register at the end of the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= rsp_data;
  end

  assign answer_data = rsp_data_q;
  assign apb_answer_valid = rsp_valid_q && reserved_apb[0];
  assign bist_answer_valid = rsp_valid_q && reserved_bist[0];
  assign collector_answer_valid = rsp_valid_q && reserved[0] && !reserved_apb[0] && !reserved_bist[0];

  // An answer arrives exactly in a reserved cycle; anything else means two answers met in
  // the chain or a partition answered with another latency.
  a_answer_reserved: assert property (@(posedge clk) disable iff (!rst_n) rsp_valid_q == reserved[0]);

endmodule
