// ---------------------------------------------------------------
// roc_tb_pkg.sv : testbench records for the Bidasoa-ROC bench
// ---------------------------------------------------------------
package roc_tb_pkg;

  import roc_model_pkg::*;

  // ===============================================================
  // Burst and row records
  // ===============================================================

  class burst_config;
    int          serial;
    int          rows;
    int          frames;
    logic [11:0] ratio;
    int          lat;
    int          seed;
    bit          revoked;
    bit          started;
    bit          done;
    realtime     first_row_time;
    realtime     last_crc_time;
  endclass

  class row_record;
    int          quarter;
    int          serial;
    int          burst;
    int          seed;
    int          frame;
    int          row;
    bit          first_of_frame;
    bit          last_of_burst;
    bit          swap_candidate;
    bit          need_both;
    int          half_mode;
    int          half;
    row_record   previous;
    logic [11:0] ratio;
    adc_sample_t samples[256];
    bit          known[256];
    realtime     row_start_time;
    realtime     capture_time[32];
    int          delivered;
    int          line_faults;
    int          packets;
    bit          latency_met;
    bit          spacing_met;
  endclass

  // ===============================================================
  // Ring requests of the host bridge
  // ===============================================================

  class ring_request;
    ring_frame_t frame;
    string       label;
    logic [2:0]  allowed[$];
    bit          check_data;
    logic [15:0] expect_data;
    logic [15:0] data_mask = 16'hFFFF;
    longint      exact_cycle = -1;
    longint      not_before  = 0;
    bit          sent;
    bit          done;
    bit          abandoned;
    bit          lost_on_line;
    realtime     sent_end_time;
    realtime     response_start_time;
    realtime     abandon_time;
    ring_frame_t response;

    // side effects checked by the bench
    bit          is_pedestal;
    int          quarter;
    int          column;
    int          gain;
    int          half;
    logic [11:0] value;
    bit          is_status;
    bit          is_start;
    bit          is_swap;
    bit          is_holding;
    bit          no_response;
    int          swaps_at_send;
    burst_config start_config;
  endclass

  class tx_entry;
    ring_frame_t frame;
    longint      ready;
    longint      exact = -1;
    ring_request request;
  endclass

  // ===============================================================
  // Status bit history
  // ===============================================================

  // Each change is known to lie in a time window. A read executed in a
  // window that overlaps a change is not judged.
  class bit_history;
    realtime change_low[$];
    realtime change_high[$];
    bit      change_value[$];

    function void change(realtime low, realtime high, bit value);
      change_low.push_back(low);
      change_high.push_back(high);
      change_value.push_back(value);
    endfunction

    function int value_in(realtime low, realtime high);
      int      result;
      realtime latest;
      result = 2;
      latest = -1.0;
      for (int i = 0; i < change_low.size(); i++) begin
        if (change_high[i] < low) begin
          if (change_high[i] > latest) begin
            latest = change_high[i];
            result = change_value[i];
          end
        end else if (change_low[i] <= high) begin
          return 2;
        end
      end
      return result;
    endfunction
  endclass

  class status_read;
    realtime     low;
    realtime     high;
    logic [15:0] data;
  endclass

  // ===============================================================
  // Pedestal handshake at the partition ports
  // ===============================================================

  int handshake_count    = 0;
  int handshake_errors   = 0;
  int handshake_wait_max = 0;

endpackage
