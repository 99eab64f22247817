#include "spi_master.h"

SpiMaster::SpiMaster(Bench& bench, uint8_t* sck, uint8_t* cs_n, uint8_t* mosi, uint8_t* miso, double sck_hz)
    : bench_(bench), sck_(sck), cs_n_(cs_n), mosi_(mosi), miso_(miso),
      half_period_(uint64_t(llround(0.5e12 / sck_hz))) {
  *sck_ = 0;
  *cs_n_ = 1;
  *mosi_ = 0;
}

void SpiMaster::queue(const std::vector<bool>& out, Done done, uint64_t not_before) {
  if (out.empty()) throw TestAbort("empty SPI transfer");
  waiting_.push_back({out, std::move(done), not_before});
  if (phase_ == Phase::idle) begin_next(bench_.now());
}

std::vector<bool> SpiMaster::transfer(const std::vector<bool>& out) {
  bool finished = false;
  std::vector<bool> result;
  queue(out, [&](const std::vector<bool>& in, uint64_t) {
    result = in;
    finished = true;
  });
  bench_.run_while([&] { return !finished; }, (waiting_.size() + 1) * 80 * 2 * half_period_ + 100 * ps_per_us,
                   "an SPI transfer");
  return result;
}

void SpiMaster::begin_next(uint64_t now) {
  if (waiting_.empty()) {
    phase_ = Phase::idle;
    next_time_ = never;
    return;
  }
  current_ = std::move(waiting_.front());
  waiting_.pop_front();
  in_.assign(current_.out.size(), false);
  bit_ = 0;
  phase_ = Phase::select;
  next_time_ = std::max(now + 1, current_.not_before);
}

void SpiMaster::fire(uint64_t now) {
  switch (phase_) {
    case Phase::select:
      last_start_ = now;
      *cs_n_ = 0;
      *mosi_ = current_.out[0];
      phase_ = Phase::low;
      next_time_ = now + half_period_;
      break;

    // MISO is read just before SCK rises, where the host's input register takes it
    case Phase::low:
      in_[bit_] = *miso_ & 1;
      *sck_ = 1;
      phase_ = Phase::high;
      next_time_ = now + half_period_;
      break;

    case Phase::high:
      *sck_ = 0;
      bit_++;
      if (bit_ < current_.out.size()) {
        *mosi_ = current_.out[bit_];
        phase_ = Phase::low;
      } else {
        phase_ = Phase::deselect;
      }
      next_time_ = now + half_period_;
      break;

    case Phase::deselect:
      *cs_n_ = 1;
      *mosi_ = 0;
      if (current_.done) current_.done(in_, now);
      phase_ = Phase::gap;
      next_time_ = now + 2 * half_period_;
      break;

    case Phase::gap:
      begin_next(now);
      break;

    case Phase::idle:
      break;
  }
}

static void append(std::vector<bool>& bits, uint64_t value, int count) {
  for (int bit = count - 1; bit >= 0; bit--) bits.push_back((value >> bit) & 1);
}

std::vector<bool> Registers::read_frame(uint16_t address, int words) {
  std::vector<bool> bits;
  append(bits, command_read, 8);
  append(bits, address, 16);
  append(bits, 0, 8);
  for (int word = 0; word < words; word++) append(bits, 0, 32);
  return bits;
}

std::vector<bool> Registers::write_frame(uint16_t address, uint32_t value) {
  return write_frame(address, std::vector<uint32_t>{value});
}

std::vector<bool> Registers::write_frame(uint16_t address, const std::vector<uint32_t>& values) {
  std::vector<bool> bits;
  append(bits, command_write, 8);
  append(bits, address, 16);
  for (uint32_t value : values) append(bits, value, 32);
  return bits;
}

uint32_t Registers::read_value(const std::vector<bool>& in) {
  uint32_t value = 0;
  for (size_t bit = in.size() - 32; bit < in.size(); bit++) value = (value << 1) | in[bit];
  return value;
}

uint32_t Registers::read(uint16_t address) { return read_value(spi_.transfer(read_frame(address))); }

std::vector<uint32_t> Registers::read_burst(uint16_t address, int words) {
  std::vector<bool> in = spi_.transfer(read_frame(address, words));
  std::vector<uint32_t> values;
  for (int word = 0; word < words; word++) {
    uint32_t value = 0;
    for (size_t bit = 32 + 32 * size_t(word); bit < 64 + 32 * size_t(word); bit++) value = (value << 1) | in[bit];
    values.push_back(value);
  }
  return values;
}

void Registers::write(uint16_t address, uint32_t value) { spi_.transfer(write_frame(address, value)); }

void Registers::write_burst(uint16_t address, const std::vector<uint32_t>& values) {
  spi_.transfer(write_frame(address, values));
}

void Registers::read_later(uint16_t address, std::function<void(uint32_t, uint64_t)> done, uint64_t not_before) {
  spi_.queue(read_frame(address), [done](const std::vector<bool>& in, uint64_t end) { done(read_value(in), end); },
             not_before);
}

void Registers::write_later(uint16_t address, uint32_t value, uint64_t not_before,
                            std::function<void(uint64_t)> done) {
  spi_.queue(write_frame(address, value),
             [done](const std::vector<bool>&, uint64_t end) {
               if (done) done(end);
             },
             not_before);
}
