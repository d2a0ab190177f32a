// Bin counter model

package cuesta_bin_model_pkg;

  import cuesta_bench_pkg::*;

  // Counter values are kept as ranges: a preload or a read that meets a codeword still being
  // counted may land on either side of it, so the model tracks the lowest and highest legal value.
  class bin_model;
    record_t records[$];
    preload_t preloads[$];

    // A variable bound keeps Verilator from unrolling the table loops
    int table_size = 64 * 32;

    function void restart();
      records.delete();
      preloads.delete();
    endfunction

    function void add_record(record_t record);
      records.push_back(record);
    endfunction

    function int size();
      return records.size();
    endfunction

    // Record a preload. Codewords below first were counted before it, those from last on after it.
    function void add_preload(int bin, int counter, bit [31:0] value, int first, int last);
      preload_t preload;
      preload.bin = bin;
      preload.counter = counter;
      preload.value = value;
      preload.first = first;
      preload.last = last;
      preloads.push_back(preload);
    endfunction

    function int updates_of(int index, int bin, int counter);
      int count;
      count = 0;
      if (records[index].bin != bin) return 0;
      for (int i = 0; i < records[index].updates; i++) if (records[index].counters[i] == counter) count++;
      return count;
    endfunction

    // Range of one counter. The bins were cleared just before codeword start, codewords up to
    // low_last are surely in, and those from high_last on surely not. Only the first
    // preload_count preloads are taken into account.
    function void counter_range(int bin, int counter, int start, int low_last, int high_last, int preload_count,
                                output longint unsigned low, output longint unsigned high);
      int low_from;
      int high_from;
      longint unsigned base;
      base = 0;
      low_from = start;
      high_from = start;
      for (int i = 0; i < preload_count && i < preloads.size(); i++) begin
        if (preloads[i].bin == bin && preloads[i].counter == counter && preloads[i].first >= start) begin
          base = preloads[i].value;
          low_from = preloads[i].last;
          high_from = preloads[i].first;
        end
      end
      low = base;
      high = base;
      for (int index = low_from; index < low_last && index < records.size(); index++) low += updates_of(index, bin, counter);
      for (int index = high_from; index < high_last && index < records.size(); index++) high += updates_of(index, bin, counter);
      low = saturate(low);
      high = saturate(high);
    endfunction

    // Range of every counter once codewords start to last are all counted
    function void final_ranges(int start, int last, ref longint unsigned low[64][32], ref longint unsigned high[64][32]);
      int preload_index[64][32];
      int bin;
      int counter;
      int index;
      for (int i = 0; i < table_size; i++) begin
        preload_index[i / 32][i % 32] = -1;
        low[i / 32][i % 32] = 0;
        high[i / 32][i % 32] = 0;
      end

      // Take the last preload of each counter
      for (int i = 0; i < preloads.size(); i++) begin
        if (preloads[i].first >= start) begin
          preload_index[preloads[i].bin][preloads[i].counter] = i;
          low[preloads[i].bin][preloads[i].counter] = preloads[i].value;
          high[preloads[i].bin][preloads[i].counter] = preloads[i].value;
        end
      end

      // Add the updates that land after it
      for (index = start; index < last && index < records.size(); index++) begin
        bin = records[index].bin;
        for (int u = 0; u < records[index].updates; u++) begin
          counter = records[index].counters[u];
          if (preload_index[bin][counter] < 0) begin
            low[bin][counter]++;
            high[bin][counter]++;
          end else if (index >= preloads[preload_index[bin][counter]].last) begin
            low[bin][counter]++;
            high[bin][counter]++;
          end else if (index >= preloads[preload_index[bin][counter]].first) begin
            high[bin][counter]++;
          end
        end
      end
      for (int i = 0; i < table_size; i++) begin
        low[i / 32][i % 32] = saturate(low[i / 32][i % 32]);
        high[i / 32][i % 32] = saturate(high[i / 32][i % 32]);
      end
    endfunction
  endclass

endpackage
