module ssn_coef_load #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] coef_data,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        stopped,
  input  logic        active_region,
  input  logic [10:0] nodal_base,
  input  logic [10:0] nodal_size,
  output logic        coef_port_empty,
  output logic        bad_beat_event,
  output logic        bank_write_request,
  output logic [2:0]  bank_write_lane,
  output logic [10:0] bank_write_address,
  output logic [38:0] bank_write_word,
  input  logic        bank_write_grant,
  output logic        entry_write_request,
  output logic        entry_write_store,
  output logic [6:0]  entry_write_entry,
  output logic [31:0] entry_write_value,
  input  logic        entry_write_grant,
  output logic        lookup_write_enable,
  output logic [2:0]  lookup_write_converter,
  output logic [3:0]  lookup_write_entry,
  output logic [24:0] lookup_write_data,
  output logic        flag_write_enable,
  output logic [3:0]  flag_write_index,
  output logic [40:0] flag_write_data,
  output logic        descriptor_write_enable,
  output logic [4:0]  descriptor_write_index,
  output logic [41:0] descriptor_write_data,
  output logic        operand_write_enable,
  output logic [7:0]  operand_write_index,
  output logic [7:0]  operand_write_data
);

  localparam logic [3:0] TYPE_COEFFICIENT = 4'd1;
  localparam logic [3:0] TYPE_RAW = 4'd2;
  localparam logic [3:0] TYPE_ENTRY = 4'd3;
  localparam logic [3:0] TYPE_LOOKUP = 4'd4;
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd5;
  localparam logic [3:0] TYPE_OPERAND = 4'd6;
  localparam logic [3:0] TYPE_FLAG = 4'd7;

  logic [63:0] beat_data;
  logic        beat_valid;
  logic        ready;
  logic        ready_seen;
  logic        beat_accepted;

  logic [63:0] entry_data [2];
  logic [1:0]  entry_count;
  logic [1:0]  entry_count_next;
  logic        read_pointer;
  logic        write_pointer;
  logic        buffer_nonempty;
  logic        push;
  logic        pop_entry;

  logic        head_valid;
  logic [63:0] head;
  logic [3:0]  head_type;
  logic        head_lane_ok;
  logic        head_bank;
  logic        head_entry;
  logic        head_lookup;
  logic        head_descriptor;
  logic        head_operand;
  logic        head_flag;
  logic        head_good;
  logic [38:0] head_encoded;
  logic [38:0] head_word;
  logic [11:0] head_offset;
  logic        head_region0;
  logic        head_region1;
  logic        take;

  logic        command_valid;
  logic [2:0]  command_select;
  logic [12:0] command_field;
  logic [38:0] command_word;
  logic        command_bank;
  logic        command_entry;
  logic        command_lookup;
  logic        command_descriptor;
  logic        command_operand;
  logic        command_flag;
  logic        command_region0;
  logic        command_region1;
  logic        command_inactive;
  logic        command_done;
  logic        command_free;
  logic        command_clock;

  // port input flops
  always_ff @(posedge clk) begin
    beat_data <= coef_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      beat_valid <= coef_valid;
      ready_seen <= coef_ready;
    end
  end

  assign coef_ready = ready & rst_n;
  assign beat_accepted = beat_valid & ready_seen;

  // two-entry buffer behind the input flops
  assign buffer_nonempty = entry_count != 2'd0;
  assign head_valid = buffer_nonempty | beat_accepted;
  assign head = buffer_nonempty ? entry_data[read_pointer] : beat_data;
  assign take = head_valid & command_free;
  assign push = beat_accepted & (buffer_nonempty | !command_free);
  assign pop_entry = take & buffer_nonempty;
  assign entry_count_next = entry_count + 2'(push) - 2'(pop_entry);

  for (genvar index = 0; index < 2; index++) begin : gen_entry
    logic        entry_clock;
    logic [63:0] data;

    ssn_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
    end

    assign entry_data[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      read_pointer <= read_pointer ^ pop_entry;
      write_pointer <= write_pointer ^ push;
    end
  end

  // ready looks two edges ahead because a beat may already be in flight at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= entry_count_next == 2'd0 || (entry_count_next == 2'd1 && !coef_ready);
    end
  end

  // beat decode
  assign head_type = head[63:60];
  assign head_lane_ok = 32'(head[58:56]) < LANES;
  assign head_bank = (head_type == TYPE_COEFFICIENT || head_type == TYPE_RAW) && head_lane_ok;
  assign head_entry = head_type == TYPE_ENTRY;
  assign head_lookup = head_type == TYPE_LOOKUP && head[43:40] <= 4'd11;
  assign head_descriptor = head_type == TYPE_DESCRIPTOR && !head[47];
  assign head_operand = head_type == TYPE_OPERAND;
  assign head_flag = head_type == TYPE_FLAG;
  assign head_good = head_bank | head_entry | head_lookup | head_descriptor | head_operand | head_flag;

  ssn_secded_encode u_encode (
    .data(head[31:0]),
    .word(head_encoded)
  );

  assign head_word = head_type == TYPE_COEFFICIENT ? head_encoded : head[38:0];

  // position against both nodal regions, so a swap needs no new decode
  assign head_offset = {1'b0, head[50:40]} - {1'b0, nodal_base};
  assign head_region0 = !head_offset[11] && head_offset[10:0] < nodal_size;
  assign head_region1 = !head_offset[11] && head_offset[10:0] >= nodal_size && {1'b0, head_offset[10:0]} < {nodal_size, 1'b0};

  ssn_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_select <= head[58:56];
    command_field <= head[51:39];
    command_word <= head_word;
    command_bank <= head_bank;
    command_entry <= head_entry;
    command_lookup <= head_lookup;
    command_descriptor <= head_descriptor;
    command_operand <= head_operand;
    command_flag <= head_flag;
    command_region0 <= head_region0;
    command_region1 <= head_region1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      bad_beat_event <= 1'b0;
    end else begin
      command_valid <= take ? head_good : command_valid & !command_done;
      bad_beat_event <= take & !head_good;
    end
  end

  // a running solver takes only bank beats for the inactive region
  assign command_inactive = active_region ? command_region0 : command_region1;
  assign bank_write_request = rst_n & command_valid & command_bank & (stopped | command_inactive);
  assign entry_write_request = rst_n & command_valid & command_entry & stopped;
  assign lookup_write_enable = rst_n & command_valid & command_lookup & stopped;
  assign flag_write_enable = rst_n & command_valid & command_flag & stopped;
  assign descriptor_write_enable = rst_n & command_valid & command_descriptor & stopped;
  assign operand_write_enable = rst_n & command_valid & command_operand & stopped;

  assign command_done = (bank_write_request & bank_write_grant) | (entry_write_request & entry_write_grant) | lookup_write_enable | flag_write_enable | descriptor_write_enable | operand_write_enable;
  assign command_free = !command_valid | command_done;
  assign coef_port_empty = !beat_accepted & !buffer_nonempty & !command_valid;

  // write buses
  assign bank_write_lane = command_select;
  assign bank_write_address = command_field[11:1];
  assign bank_write_word = command_word;
  assign entry_write_store = command_select[0];
  assign entry_write_entry = command_field[7:1];
  assign entry_write_value = command_word[31:0];
  assign lookup_write_converter = command_select;
  assign lookup_write_entry = command_field[4:1];
  assign lookup_write_data = command_word[24:0];
  assign flag_write_index = command_field[12:9];
  assign flag_write_data = {command_field[2:1], command_word};
  assign descriptor_write_index = command_field[7:3];
  assign descriptor_write_data = {command_field[2:0], command_word};
  assign operand_write_index = command_field[8:1];
  assign operand_write_data = command_word[7:0];

endmodule
