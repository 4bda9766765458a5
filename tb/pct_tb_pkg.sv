// Reference model types and pure functions for the Euphrates-PCT testbench
package pct_tb_pkg;

  typedef struct packed {
    logic [7:0]  weight_ecn;
    logic [7:0]  weight_rtt;
    logic [7:0]  weight_loss;
    logic [15:0] gap;
  } config_t;

  localparam config_t CONFIG_RESET = '{weight_ecn: 8'd32, weight_rtt: 8'd1, weight_loss: 8'd128, gap: 16'd16};

  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int PATHS = 8;
  localparam int FLOWLET_WORDS = 256;
  localparam int STATUS_BITS = 7;
  localparam logic [15:0] GAP_LIMIT = 16'd32768;

  // Status bits
  localparam int ST_ACK_MISS = 0;
  localparam int ST_LKP_MISS = 1;
  localparam int ST_EVICT = 2;
  localparam int ST_LOSS = 3;
  localparam int ST_ECN = 4;
  localparam int ST_RTT_DROP = 5;
  localparam int ST_NEW_FLOWLET = 6;

  // Register map
  localparam logic [7:0] ADDR_WEIGHT_ECN = 8'h00;
  localparam logic [7:0] ADDR_WEIGHT_RTT = 8'h04;
  localparam logic [7:0] ADDR_WEIGHT_LOSS = 8'h08;
  localparam logic [7:0] ADDR_FLOWLET_GAP = 8'h0C;
  localparam logic [7:0] ADDR_BANK_STATUS = 8'h20;

  function automatic string status_name(input int bit_index);
    case (bit_index)
      ST_ACK_MISS:    return "ACK_MISS";
      ST_LKP_MISS:    return "LKP_MISS";
      ST_EVICT:       return "EVICT";
      ST_LOSS:        return "LOSS";
      ST_ECN:         return "ECN";
      ST_RTT_DROP:    return "RTT_DROP";
      ST_NEW_FLOWLET: return "NEW_FLOWLET";
      default:        return "reserved";
    endcase
  endfunction

  // Destination fold
  function automatic logic [8:0] dest_index(input logic [31:0] dest);
    return dest[8:0] ^ dest[17:9] ^ dest[26:18] ^ {4'b0000, dest[31:27]};
  endfunction

  function automatic int dest_bank(input logic [31:0] dest);
    logic [8:0] index;
    index = dest_index(dest);
    return int'(index[2:0]);
  endfunction

  function automatic int dest_set(input logic [31:0] dest);
    logic [8:0] index;
    index = dest_index(dest);
    return int'(index[8:3]);
  endfunction

  function automatic logic [31:0] make_dest(input int bank, input int set, input logic [22:0] tag);
    logic [31:0] dest;
    logic [8:0] index;
    index = {set[5:0], bank[2:0]};
    dest = {tag, 9'd0};
    dest[8:0] = index ^ dest[17:9] ^ dest[26:18] ^ {4'b0000, dest[31:27]};
    return dest;
  endfunction

  // Path records hold ecn in 9:0, srtt in 25:10 and the loss history in 31:26
  function automatic logic [31:0] record_update(input logic [31:0] record, input bit mark, input bit loss,
                                                input bit sample_valid, input logic [15:0] sample);
    int ecn;
    int srtt;
    ecn = int'(record[9:0]);
    ecn = ecn - (ecn >> 4) + (mark ? 64 : 0);
    if (ecn > 1023) ecn = 1023;
    srtt = int'(record[25:10]);
    if (sample_valid) srtt = srtt - (srtt >> 3) + (int'(sample) >> 3);
    return {record[30:26], loss, srtt[15:0], ecn[9:0]};
  endfunction

  function automatic int path_score(input logic [31:0] record, input config_t settings);
    return int'(settings.weight_ecn) * int'(record[9:0])
         + int'(settings.weight_rtt) * int'(record[25:10])
         + int'(settings.weight_loss) * $countones(record[31:26]);
  endfunction

  // RTT sample of an acknowledgment accepted at time base now
  function automatic void rtt_sample(input logic [31:0] now, input logic [31:0] send_time,
                                     output bit valid, output logic [15:0] sample);
    logic [31:0] difference;
    difference = now - send_time;
    valid = !difference[31];
    sample = (difference > 32'd65535) ? 16'hFFFF : difference[15:0];
  endfunction

  // Configuration registers
  function automatic bit is_config_addr(input logic [7:0] addr);
    return addr[7:4] == 4'h0;
  endfunction

  function automatic bit is_status_addr(input logic [7:0] addr);
    return addr[7:5] == 3'b001;
  endfunction

  function automatic config_t config_write(input config_t settings, input logic [7:0] addr, input logic [31:0] value);
    config_t result;
    result = settings;
    case (addr[3:2])
      2'd0: result.weight_ecn = value[7:0];
      2'd1: result.weight_rtt = value[7:0];
      2'd2: result.weight_loss = value[7:0];
      default: result.gap = (value[15:0] > GAP_LIMIT) ? GAP_LIMIT : value[15:0];
    endcase
    return result;
  endfunction

  function automatic logic [31:0] config_read(input config_t settings, input logic [7:0] addr);
    case (addr[3:2])
      2'd0: return {24'd0, settings.weight_ecn};
      2'd1: return {24'd0, settings.weight_rtt};
      2'd2: return {24'd0, settings.weight_loss};
      default: return {16'd0, settings.gap};
    endcase
  endfunction

  function automatic logic [23:0] pack_response(input logic [11:0] tag, input logic [2:0] path, input bit new_destination,
                                                input bit new_flowlet, input logic [6:0] ecn_level);
    return {ecn_level, new_flowlet, new_destination, path, tag};
  endfunction

  function automatic string response_text(input logic [23:0] response);
    return $sformatf("tag 0x%03h path %0d new_destination %0d new_flowlet %0d ecn_level %0d",
                     response[11:0], response[14:12], response[15], response[16], response[23:17]);
  endfunction

  function automatic logic [95:0] make_ack(input logic [31:0] dest, input int path, input bit ecn, input bit loss,
                                           input logic [31:0] send_time);
    logic [95:0] data;
    data = '0;
    data[31:0] = dest;
    data[34:32] = path[2:0];
    data[35] = ecn;
    data[36] = loss;
    data[68:37] = send_time;
    return data;
  endfunction

  function automatic logic [63:0] make_lookup(input logic [31:0] dest, input logic [19:0] flow, input logic [11:0] tag);
    return {tag, flow, dest};
  endfunction

endpackage
